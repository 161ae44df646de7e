Top rebuilt twice from an empty build folder
============================================

Two builds of both levels, each in a fresh clone with an empty build folder
at 8 threads, on 2026-12-26:

- build A, cloned at ``6c5fdcb`` and carried forward as the flow was fixed:
  the bank and the top up to placement and the tree at ``6c5fdcb``, the top
  from its global route at ``f55c0fb`` (the grid check read a variable that
  its script does not have), its ECO at ``2c432dc`` (the ECO stopped twice
  with DRT-0352, fixed in ``9b3d7fe`` and ``a9ab68b``), and the bank's final
  stage again at ``a9ab68b``, whose ECO routine it shares;
- release run 07, cloned at ``9b3d7fe`` with ``make signoff``, moved to
  ``a9ab68b`` and ``2c432dc`` before its top reached the ECO.

Every stage of both runs read inputs of the same content, which the build
checks by hash (``.inputs`` files). Files compared (``cmp``; SPEF without its
date line):

======================================= ================ =========
File                                    sha256, first 16 Verdict
======================================= ================ =========
``am_bank/6_final.odb``                 9cd3c28e63deb418 identical
``am_bank/6_final.def``                 dd4ed5e8cf71c9b2 identical
``am_bank/6_final.v``                   eeae6d0962ea507f identical
``am_bank/am_bank.lef``                 414832e6b1521557 identical
``am_bank/am_bank_ss_100C_1v60.lib``    4e96e0f35e141e43 identical
``am_bank/am_bank_port_latency.tsv``    96ea64683978444b identical
``am_bank/am_bank_port_budget.tsv``     7fd627fcac756c5d identical
``kempten_am/1_synth.v``                95da3ed0bda221f8 identical
``kempten_am/2_floorplan.odb``          eb8cd5f0ecc3c03a identical
``kempten_am/3_place.odb``              249840bcd6dfc7e7 identical
``kempten_am/4_cts.odb``                13e6d430d15439d0 identical
``kempten_am/5_1_grt.odb``              c9d84a25d5144bcc identical
``kempten_am/5_route.odb``              67f52ba8e9c18749 identical
``kempten_am/6_final.odb``              982e53ec31e9bfef identical
``kempten_am/6_final.def``              0cccd492c4e89a86 identical
``kempten_am/6_final.v``                56390795a9b130b1 identical
``kempten_am/6_final.spef``             399c27afac6bf674 identical
``kempten_am/7_eco_before_*.spef`` (ss) 8e2b0cc2ebb8586f identical
``kempten_am/7_eco_first_*.spef`` (ss)  744e278fd4b86a73 identical
======================================= ================ =========

The bank's final stage of build A ran with the ECO routine of ``a9ab68b``,
whose antenna repair now runs under the congestion allowance, and that of
release run 07 with the routine before it, and both gave the same database.
The databases themselves are identical byte for byte, not only their DEF.

The ECO stage's log of release run 07 matched build A's line for line, run
times aside, through its second round, where the session ended. Its final
layout, the functional ECO, the GDS and the hand-off views were compared in
neither run, so the claim stands for both levels up to the top's final
stage and its ECO's first extraction.
