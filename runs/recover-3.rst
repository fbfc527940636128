recover-3: the 1.2 threshold swap on eco-3 (release layout of 1.2)
==================================================================

``make recover-final`` at 62d6290, the swap of 1.2 as before (guard 30 ps) on the 1.1 layout of eco-3, built in the
same run as eco-3. A first swap (recover-2) on eco-2 was not proved equal to the RTL, since eco-2 was not
(``runs/eco-2.rst``). ``make recover-equiv`` proved recover-3's netlist equal to the patched RTL, with the seven
spare flops named as the RTL names them, and ``make recover-checks`` passed (SLVT 9.3%, the power sources, chains,
four-state reset on the netlist).

.. list-table::
   :header-rows: 1

   * - cells by threshold
     - eco-3
     - recover-3
   * - SLVT
     - 27,658
     - 10,217
   * - LVT
     - 72,891
     - 35,472
   * - RVT
     - 9,309
     - 64,169

signoff-20 signs recover-3 off (``runs/signoff-20.rst``).
