Full-size place and route, grade 8, commit 9dbe9a8
==================================================

Commit 9dbe9a8 takes out the store-out FIFO of the store engine (533851e)
and the wider coalescer band that it needed (f104493). With the FIFO the
coalescer held 29,354 LUTs, the band was widened to X116, and only seed 3
of 3d4e6c6 met every clock, with seeds 2 and 4 at 74.99 and 74.52 MHz on
the credit unit path from the frame done count. The FIFO left
``store_out_order`` at 2,122.8 ns, so it was dropped rather than timed
again (review row 53). The RTL and floorplan of 9dbe9a8 equal those of
43916fd but for comments. Seeds 1 to 4 ran side by side with ``make pnr
SEED=n THREADS=1`` and timing-driven rip-up.

Results
-------

.. list-table:: Runs of 9dbe9a8, grade 8, Fmax in MHz
   :header-rows: 1

   * - Seed
     - Router2
     - ``core_clk`` (75)
     - ``rx_clk`` (125)
     - ``tx_clk`` (125)
     - ``ctrl_clk`` (50)
     - ``hb_stat_clk`` (50)
   * - 1
     - routed at iteration 47
     - 75.83
     - 144.13
     - 192.12
     - 76.51
     - 154.15
   * - 2
     - routed at iteration 58
     - 76.18
     - 150.01
     - 200.92
     - 74.33
     - 153.47
   * - 3
     - routed at iteration 62
     - 75.13
     - 145.86
     - 192.83
     - 72.83
     - 169.72
   * - 4
     - routed at iteration 45
     - 79.32
     - 147.91
     - 176.34
     - 71.68
     - 158.81

Every seed meets every clock with no hold violation listed, and the
longest clock crossing is 6.57 ns against the 8 ns bound. ``make bit``
packs seed 1 into 1,455,848 bytes. The figures equal those of 43916fd.
The worst ``core_clk`` path of seed 1 leaves 0.15 ns:

.. code-block:: text

   path 1: slack 0.15 ns, arrival 13.19 ns (traced 13.24)

.. list-table:: Before and after, grade 8, rip-up
   :header-rows: 1

   * - Netlist and floorplan
     - Seeds that meet every clock
     - Worst and best ``core_clk``
   * - 3d4e6c6, store-out FIFO, band to X116
     - 3
     - 74.52 and 77.53 (seed 1 not finished)
   * - 9dbe9a8
     - 1, 2, 3 and 4
     - 75.13 and 79.32

The picture ``pnr_s8_9dbe9a8_placement.png`` shows seed 1.

.. image:: pnr_s8_9dbe9a8_placement.png

What failed or went unchecked
-----------------------------

``make pnr-seeds`` was started after the four runs and stopped, because
its runs used three threads and so placed again; the four seeds were run
as separate ``make pnr`` targets instead. The stopped run left a cut log
of seed 3 beside the stamp of the finished one, so its report failed.
From e239ea8 on, ``make pnr`` runs on one thread unless told otherwise,
removes the stamp of its seed before nextpnr starts, and ``make
pnr-seeds`` runs the four seeds side by side. Seeds 1, 2 and 3 were placed
again that way on the unchanged netlist and gave the figures of the table
above, and ``make pnr-seeds`` at e239ea8 then passed with all four
reported. Grade 7 was not run on this
netlist. The margin is small on every seed (0.15 ns on seed 1).
