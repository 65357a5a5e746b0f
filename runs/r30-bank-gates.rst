r30: bank clock gates with a stronger drive (trial)
===================================================

After r23's repair stage the core clock's registers spread from 503 to
614 ps at SS. A probe of that database (placement parasitics, the flow's
constraints with derates) puts 95% of the registers between 609 and 668 ps
and a tail of about 390 up to 707 ps, with five root-enable registers and
lockup latches alone near 567 ps. The latest register's clock path shows
where the time goes::

   92.45 1124.08 ^ clkbuf_0_clk_port26193/Y (BUFx16f_ASAP7_75t_L)
   ...
   18.44 1240.55 ^ u_clkroot.u_gate_aon.u_cell/GCLK (ICGx8DC_ASAP7_75t_L)
   43.03 1283.58 ^ clkbuf_0_clk_aon/Y (BUFx16f_ASAP7_75t_L)
   33.21 1316.79 ^ clkbuf_1_0_0_clk_aon/Y (BUFx12f_ASAP7_75t_L)
   22.26 1339.05 ^ wire26203/Y (BUFx12f_ASAP7_75t_SL)
  107.53 1446.58 ^ clkbuf_leaf_0_clk_aon/Y (BUFx8_ASAP7_75t_L)
  105.96 1552.54 ^ u_select.g_bank[0].u_gate.u_cell/GCLK (ICGx2_ASAP7_75t_L)
   32.93 1585.47 ^ clkbuf_0_u_select.g_bank[0].u_gate.gclk/Y (BUFx16f_ASAP7_75t_L)
   24.76 1610.23 ^ clkbuf_2_1__f_u_select.g_bank[0].u_gate.gclk/Y (BUFx16f_ASAP7_75t_L)

A leaf buffer and the synthesized ``ICGx2`` bank gate behind it take over
100 ps each on long wires, and the tree builder pads other branches with
chains of delay buffers to match (nine on the path to ``u_update.chain_c``).

The trial gives every clock gate that is not a root gate the
``ICGx4`` footprint before the tree is built (133 gates), on r23's
placement with the repair stage of commit ``b92ed3f``, at four threads. The
SRAM hang step found no net early enough for P1 and failed there, so the
trial also takes the earliest net in that case.

.. list-table::
   :header-rows: 1

   * - after the repair stage
     - r28 (r23's tree)
     - r30
   * - ``clk`` insertion at SS
     - 501.2 to 614.0 ps, mean 541.2 ps
     - 473.8 to 600.2 ps, mean 516.9 ps
   * - ``clk`` skew at SS / FF
     - 112.8 / 63.3 ps
     - 126.4 / 67.9 ps
   * - SRAM clock pins at SS
     - 501.2 to 562.8 ps
     - 474.8 to 537.4 ps
   * - buffers for balance, port registers, hold
     - 18, 0, 8,429
     - 7, 29, 8,289
   * - setup at SS
     - -11.7 ps
     - -11.6 ps
   * - hold at FF
     - +0.3 ps
     - -0.4 ps

The stronger gates bring the mean insertion down by 24 ps and save 140
hold buffers, but the latest registers move by 14 ps only, while the
earliest move by 27 ps, so skew widens. The long leaf wire stays. The
change was not taken. The next step is to find why the builder leaves a
leaf buffer with a long wire to a gate, and to build the bank gates'
parent nets from clusters near the gates.
