Bank met3 minimum area: the patches and the extraction
======================================================

Sign-off of bank_route_08 found 481 met3 shapes under the minimum area
(m3.6, 0.24 um2) on nets that the final stage had not touched
(bank_signoff_12). We counted the detailed router's patches (the RECT shapes
in each net's wire) in the databases of the final stage, step by step:

=========================================================== =======
Database                                                    patches
=========================================================== =======
``5_route.odb``, as routed                                  2,373
after the antenna rounds and their detailed route           2,354
after the extraction of the first repair round              0
``6_final.odb`` of bank_route_08                            0
=========================================================== =======

OpenRCX rewrites every wire that it extracts and leaves the patches out, so
the patches were gone once the final stage had extracted the bank for its
repair, whatever was routed afterwards. The detailed router of the repair
round writes back only what it reads from the database, and the final
stage's last extraction ran before the database was written. The earlier
reading (the router dropping the patches of untouched nets) was wrong, and
so were the two fixes that followed from it in release 1.0 (routing every
net again).

The final stage now extracts in a session of its own (``extract_apart`` in
``flow/common/eco_round.tcl``): the database is written to a file, a second
OpenROAD session extracts it corner by corner and writes the SPEF files,
and the stage reads those alone. The top's ECO writes its database before
its last extraction and routes every net again in its first round, so its
patches were never lost (1,564 in top_eco_08).

bank_route_09 (commit of this record, working build, 8 threads) keeps 2,351
patches. The repair itself is unchanged: five gate buffers for seven late
leaves, the late end from 3.054 to 2.886 ns against a mean of 2.696 ns, 36
nets routed again.
