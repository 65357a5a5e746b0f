r26: SRAM clocks ahead of their input registers (trial)
=======================================================

In r18e's sign-off run, 63 of the 284 hold misses at FF are SRAM inputs,
the worst a history SRAM's write enable (-23.6 ps): the SRAM's clock came
77 ps after that of the register driving the pin, and the SRAM's hold time
is 50 ps. The trial hung each SRAM 30 ps (at SS) ahead of the mean arrival
of its input registers, in place of at the mean, on r23's placement at four
threads.

.. list-table::
   :header-rows: 1

   * - after the repair stage
     - r23 (at the mean)
     - r26 (30 ps ahead)
   * - SRAM clock pins at SS
     - 501.2 to 562.8 ps
     - 431.9 to 499.3 ps
   * - ``clk`` skew at SS, registers and SRAMs
     - 112.8 ps
     - 170.1 ps
   * - hold buffers
     - 7,963
     - 8,399
   * - port-register buffers
     - 0
     - 143
   * - setup at SS
     - -11.7 ps
     - -14.4 ps

One SRAM (the score SRAM on the always-on branch) found no tree net early
enough and took the earliest one, 30 ps late. The earlier SRAM clocks make
the registers that capture read data need more hold buffers, and since the
skew target counts SRAM clock pins, the lead widens the skew. The change was
not taken. SRAM inputs get a larger hold margin in the repair instead
(trial r28).
