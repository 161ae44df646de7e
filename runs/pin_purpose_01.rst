Bank pins on drawn metal
========================

Release 2.3 streamed the bank's GDS from DEF with an empty layer map, so
KLayout wrote every block pin on its metal's pin purpose alone. The pin
purpose is not a mask layer: a top wire that ends on such a pin meets no
drawn bank metal and is open on the mask, while sign-off's ``drc`` and
``lvs``, which count pins as metal, pass (design review, W4).

Change (d120595)
----------------

- The bank's GDS is streamed with the kit's layer map
  (``libs.tech/klayout/tech/sky130A.map``), which writes each DEF pin on
  its metal's drawing purpose as well as on the pin purpose, as the top's
  stream already did.
- ``make pin-purpose`` runs the kit's deck
  ``pin_label_purposes_overlapping_drawing.rb.drc`` on the bank's
  ``6_final.gds`` and the top's ``9_func_eco.gds``, cells and macros
  included, as a step of ``make signoff``. ``scripts/pin_purpose.py``
  reads the deck's total and fails on any flagged shape, on a missing
  layout and on a report without its total line.
- ``make pin-purpose-selftest`` (in CI) writes a small layout with a pin
  off its drawn metal, which must fail, one with the pin on metal, which
  must pass, and names a missing layout, which must end the check with
  exit 2.

Results
-------

============================================  ===================================
Layout                                        Shapes off drawn metal (kit's deck)
============================================  ===================================
Bank streamed as in release 2.3 (empty map)   414 (16 met2, 398 met3)
Bank streamed with the map                    0
Top of release 2.3, rebuilt, on the bank      1,695 (103 met2, 1,592 met3)
streamed as in release 2.3
Release 2.3's layouts with the bank streamed  0 at both levels
with the map
============================================  ===================================

The first three were read on release 2.3's layouts rebuilt from an empty
folder at ``b80af54``; the last by ``make pin-purpose`` on the same build
at ``d120595``. Release run 15 read 0 on both final layouts of each of its
builds.
