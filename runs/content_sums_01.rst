Stage sums of a GDS without its dates
=====================================

A stage reruns when the sums of its inputs change. A GDS written twice with
the same shapes differs in the dates of its BGNLIB and BGNSTR records, so in
release run 10 the two builds of one commit gave four ``.inputs`` files that
differed only by the sums of the GDS they list (the top's GDS and picture
stages). ``scripts/content_sum.py`` now gives the stage sums: in sha256sum's
format, the bytes of every file as they are, except that a GDS is walked
record by record and the 24 date bytes of every BGNLIB and BGNSTR count as
zero. A file named ``.gds`` that does not parse as a stream fails the stage,
and a ``.gds.gz`` is summed unpacked.

Run on the two builds of release run 10 (``relC`` and ``relD``, read only):

============================= ============ ============ ===============
File                          sha256, C    sha256, D    content sum
============================= ============ ============ ===============
kempten_am/8_func_eco.gds     cfe0c5ae...  147566f8...  56a1c703... both
kempten_am/7_eco.gds          3b89cd58...  229b24c7...  1eddbf95... both
am_bank/6_final.gds           30e51208...  6dac28f5...  27783fab... both
============================= ============ ============ ===============

The files are of equal size and their dates differ only in the time of day
(12:50:36 against 12:50:44 in the bank). Replaying the old and the new rule
over every ``.inputs`` file of both builds gave the same 604 lines for every
file that is not a GDS, and with the new rule all 28 files that both builds
share are identical, the four of the GDS stages included. Under make, a GDS
written again with the same shapes left its ``.inputs`` untouched, a moved
shape or an edited script reran the stage, and a truncated GDS stopped make
without writing a ``.inputs``.

``make content-sum-selftest`` writes small streams with KLayout's Python
module: two with the same shapes and other dates give one sum, a moved shape
another, and a truncated stream, a truncated ``.gds.gz``, a text file named
``.gds`` and a missing file each fail (12 cases). It is not part of CI, which
does not install KLayout. A sum takes about 1.5 s for the top's GDS against
0.15 s with sha256sum.
