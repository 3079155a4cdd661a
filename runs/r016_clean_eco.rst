.. ==========================================================================
.. r016_clean_eco.rst  make signoff from a clean checkout, reworked ECO
.. ==========================================================================

======================================================
r016 make signoff from a clean checkout, reworked ECO
======================================================

1 Result
========

Run r016 is ``make signoff`` in a fresh clone of commit 995bd60 with an
empty build folder: the tree fixes found on r015 and the reworked ECO
(hold sessions at both corners, setup repair without rebuffering, a 30%
detour allowance on unrouted nets; ``runs/eco.rst`` section 7). Its
sign-off run was stopped by hand after the slack, electrical and clock
checks, when the cause below was clear and r017 was under way, so it has
no verdict; DRC, LVS, the simulations and the own checks did not run on it.

- Clocks: every item passes, and sign-off asks for the pending row to go:
  no clock pin over 150 ps at typical, the divider's port skew within
  1.2 ns, and no clock buffer over 8 loads (the fanout item of the
  electrical check passes too).
- Hold is met in every mode at every corner.
- Setup at the slow corner misses by 1.299 ns on 26 endpoints, and 16 slew
  and 3 capacitance pins are over, all on nets of the port block's
  channel 6 (``u_xform/u_port/g_port[6]``) and the BIST collar beside it.

2 Cause
=======

The worst net, ``u_core/ws_rdata[401]`` from ``g_port[6].capture[17]``,
read 87.8 fF in the ECO's extraction before its repair and 370.2 fF in
sign-off's extraction after the ECO route (426.8 fF with its pins). A load
on it was resized in the ECO, so its wire was taken away and laid again,
and the router took it round the macro column. The ECO judges the nets it
reroutes by their estimate alone, so such a detour is seen by nothing
before sign-off. The first route at global route also missed by more than
r015's (-0.78 ns against -0.31 ns), so the ECO changed more nets.

3 Fix
=====

The ECO now runs a second round on the first round's database, extracted
again (commit after 14baa1c): the same sessions judge the rerouted nets
by their real wires. A trial of that round on r016's database is in
``runs/eco.rst`` section 8.

4 Figures
=========

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item (sign-off)
     - r015
     - r016
   * - setup WNS, func and mbist, slow
     - -0.719 ns, 8 endpoints
     - -1.299 ns, 26 endpoints
   * - reset recovery, func, slow
     - -0.358 ns, 48 endpoints
     - met
   * - hold WNS, worst of three corners
     - +0.052 ns
     - met (core clock group +0.033 ns at fast)
   * - slew, capacitance, fanout pins over, slow
     - 0, 1, 1
     - 16, 3, 0
   * - clock items (slew at typical, port skew)
     - 1 pin at 240.0 ps
     - all pass
