g21-5 to g21-7: the grid between the stores, the placement margin and the port buffers
=====================================================================================

Three layouts after signoff-9, each from the same 870 ps synthesis with one more change in the 2.1 settings, each
built by ``make final-2.1`` at 8 threads in 8 to 10 minutes. Slack is in ps, at SS for setup and FF for hold; the
means are core_clk's and ring_clk's mean arrival at their registers on the final layout (2.0: 230.6 / 136.7 and
82.8 / 48.0).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - SLVT at placement / routed
     - global route setup
     - routed setup / hold
     - core_clk mean
     - ring_clk mean
   * - g21-5
     - M7 landing straps in every slot from the channel store to the covariance column
     - 36.3% / 35.9%
     - +20.7
     - +35.4 / +5.7
     - 231.4 / 137.8
     - 83.2 / 47.4
   * - g21-6
     - setup repair at placement aimed at 10 ps instead of 20
     - 34.2% / 35.5%
     - +1.5
     - +9.9 / +11.1
     - 230.9 / 137.6
     - 83.0 / 47.4
   * - g21-7
     - a BUFx6f at every port instead of BUFx2
     - 32.5% / 37.2%
     - +17.9
     - +29.9 / +16.2
     - 220.7 / 131.9
     - 83.3 / 47.4

g21-5: the denser grid changed the placement (the placer is routability-driven, and the stacks close tracks), and with
it the tree: core_clk came out 0.8 ps late at SS with the roots of g21-4. But the placement left 36.3% of its cells
SLVT (37,974 of 104,557), and ``make checks-2.1`` stopped the sign-off target there, on the specification's 35%.

g21-6: with the placement repair aimed at 10 ps, the placement kept 34.2% SLVT, but the slack it had no longer
carried the design through the tree and routing. The routed layout read +9.9 ps, under the recovery's guard, so the
recovery swapped nothing back. Sign-off's slack check on it (``signoff run ... --only slack``) read +11.1 ps of setup
and +18.5 ps of hold, one ps over the goal. The worst path was a scheduler input, sch_req_max_rank[1] to
u_sched.pin_request[7]: four hold buffers (80 ps at SS) and the BUFx2 port buffer, which drove 15.4 fF of wire to the
pin register far from the pin, 44 ps in the buffer with an 88 ps slew, and a setup time of 35 ps at the register.

g21-7: a BUFx6f at every port (``port_buffer_cell``) took that path's buffer and setup time down, and the global
route read +17.9 ps. The placement's SLVT fell to 32.5%. The routed database before the recovery holds 37.2% SLVT; the
recovery takes the final layout to 9.2%, and the specification's share applies to the delivered cells. The new
placement moved core_clk's mean 9.9 ps early at SS, so ``make root-trial-2.1`` ran on g21-7's routed layout. It kept
the tree's BUFx16f root and gave core_clk's first level BUFx12, 229.4 and 136.1 ps by the trial, and kept ring_clk's
BUFx12 root, 83.6 and 47.6 ps. Run g21-8 built those.
