d20-5: release 2.0's recovery guard between setup and leakage (d20-4 and d20-5; release layout)
================================================================================================

d20-3's placement, tree and routing with the threshold recovery run again at another setup guard, each by ``make
final-2.0`` (recovery and final stage, about 3 minutes) and a partial sign-off run with its own output folder.
The floorplan to routing are d20-3's, byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - d20-3 (guard 30 ps)
     - d20-4 (guard 38 ps)
     - d20-5 (guard 33 ps)
   * - recovery's worst setup at SS / hold at FF (flow)
     - +30.0 / +18.5 ps
     - +38.0 / +18.5 ps
     - +33.0 / +18.5 ps
   * - standard cells' leakage at SS, flow estimate
     - 0.9572 mW
     - 1.0159 mW
     - 0.9793 mW
   * - sign-off setup at SS (``--only ... slack``)
     - +23.0 ps (goal 25)
     - not run
     - +33.6 ps
   * - sign-off power, leakage at TT (``--only power,goals``)
     - not run
     - 165.87 mW, 2.7367 mW
     - 165.84 mW, 2.7294 mW
   * - goals of power and leakage (1.2's first layout)
     - (not measured)
     - 165.62 and 2.7325 mW: both over
     - 165.62 and 2.7325 mW: power over

At guard 30 the sign-off's worst path (u_cov.prod_iq to acc_im, two RVT inverters in series) read 7 ps under the
flow's; at 33 it read +33.6 ps, above the flow's +33.0. The power at TT changed by 0.03 mW between guards 33 and 38,
so no guard brings it under 165.62 mW: the excess comes from the 180 um2 of cells that the mended sources add, and it
is listed as a miss (``signoff/pending``). d20-5 is 2.0's layout; its views were committed in the commit after
e7e1aa2, and signoff-21 ran on it.
