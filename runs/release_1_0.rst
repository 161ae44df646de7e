Release run from a clean checkout
=================================

``make signoff THREADS=8`` was started at 12:58 on a fresh clone of the
repository at commit cac593c, with an empty build folder.

The clone was fast-forwarded three times while the run stood in the bank's
final stage, each time to a commit that changed only that stage
(``flow/am_bank/final.tcl``, and ``flow/common/eco_round.tcl`` once), so the
stages before it kept files identical to the new commit's and were not run
again. The bank's final stage:

============ ============================================== ====================
Commit       Final stage                                    Outcome
============ ============================================== ====================
cac593c      one repair round, touched nets routed again    stopped by hand: the
                                                            same stage's bank in
                                                            the working build
                                                            failed drc
                                                            (bank_signoff_11)
b7121a1      every net routed again after an incremental    DRT-0352 (congested
             global route                                   guides)
d037a1e      the bank routed again by its own global and    completed; late end
             detailed stages                                +0.416 ns, hold
                                                            -0.03 ns (flow
                                                            report)
855130c      d037a1e and a second round, touched nets       DRT-0352
             routed again
============ ============================================== ====================

The run therefore did not reach the top, the sign-off of either level or the
project checks, and was stopped at 15:01. The final stage went back to the
version of cac593c (commit 591b912), whose bank the working build holds
(bank_route_08). ``make signoff`` from a clean checkout at the release commit
was not run to its end in this round and stands open in the README.

CI (``.ci/run``, which runs ``make ci``) passed in a fresh clone with an empty
HOME at commit d037a1e in 6.5 minutes (14:10 to 14:17).
