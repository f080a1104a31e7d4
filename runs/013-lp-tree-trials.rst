Run 013: clock tree trials of the low-power release
===================================================

The first synthesis of the release's RTL gave 33,705 cells with 4,913 registers and 68 clock gates (the 60 of the
release and eight on the sample FIFO's entries). Each trial below ran the tree stage, and most ran on to the routed
database, at 8 threads. Release 1.1's tree puts the mean ``clk`` arrival of its registers at 2.24 ns at the slow
corner, and that is what the port budgets were closed against.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - trial
     - mean ``clk`` arrival, slow
     - result
   * - gates as built by the tree builder, a buffer stage behind each
     - 3.09 ns
     - routed with ``spi_miso`` at -0.369 ns, BIST ``rst_n`` recovery at -0.242 ns and ``spi_sck`` path delays at
       -0.252 ns in the flow's own timing
   * - the builder's own gate copies allowed
     - 2.60 to 3.35 ns (range)
     - it made no copies of the kept gates
   * - own copies, up to seven flops each, FIFO gates kept
     - 3.11 ns
     - the FIFO gates sit behind the ``fe_clk`` test clock mux, and the builder delayed the whole tree to balance
       that branch (CTS-0927: a gate 1.34 ns before its last register)
   * - ``clk`` gates hung back by schedule buffers, FIFO gates kept
     - 2.99 ns free
     - the same delay from the FIFO branch
   * - as before, FIFO entries ungated
     - 2.27 ns free, gated 1.83 to 4.54 ns
     - the schedule buffers found room only on nets up to 1.6 mm away
   * - a tree of its own for the gates from the ``clk`` root
     - 2.27 ns free, 2.77 ns gated
     - the gate tree came 1.70 to 2.23 ns, the gates' own delay on top
   * - own copies, up to seven flops, built into one tree
     - 2.716 ns
     - routed with ``spi_miso`` at -0.047 ns; the power run found no records on the port (below)

The gate-level run of that last layout and the sign-off command's power check both found the record port silent:
``rec_clk`` rose 10 times in 14,000 cycles. The tree stage had hung the ``rec_clk`` divider and the record data
inverters on the nearest tree nets with the right arrival, which were behind the pulse queue's gate copies. The
stage's choice of tree nets (``tree_drivers`` in ``flow/timing_report.tcl``) now leaves out every cell behind a gate.

Run 014 takes copies of up to six flops built into one tree, the FIFO entries ungated, and a lead of 0.33 ns for the
``spi_miso`` flop.

Not kept: the builder options and hand-scheduling code of the failed trials were taken out of the flow again.
