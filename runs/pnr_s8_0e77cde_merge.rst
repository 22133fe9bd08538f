Full-size place and route, grade 8, 6896eeb merged with 0e77cde
===============================================================

The timing changes of several units were placed and routed together
before they reached main, to see the design that they make. The netlist
is 6896eeb merged with 8ba9890 (store engine pacing and assembler
selects), 0a100b7 (interrupt vectors over two stages), 39ef59f (write
scheduler quiet wait) and 0e77cde (grant rule with the slot bounds). It
has 34,078 LUT4 cells after synthesis, 1,931 more than a4c9d38, with
28,607 flip-flops and 173 DP16KD, and the coalescer fills 28,072 of the
48,576 LUTs of its band (58%). Seeds 1 and 2 ran with the floorplan of
ccb25e5 and router2 without rip-up, so that they ended within 20 minutes.

Cause
-----

Both seeds are limited by the grant rule. The worst paths start at the
slot count register ``later_slots`` of ``coalescer_core`` and end in the
next-state logic of the credit counts (``flush_two_next``,
``room_two_next``) and in ``far_queued``:

.. code-block:: text

   path 1: slack -3.41 ns, arrival 16.74 ns (traced 17.00)              (seed 2)
     from core.later_slots_TRELLIS_FF_DI_1_Q_TRELLIS_FF_Q at X91/Y23
     to   rx.credit.flush_two_next_..._CCU2C_COUT_.DI at X101/Y13
     21 logic levels, 13.49 ns routing, 3.51 ns cells, longest net 2.42 ns over 6 tiles

The path has 14 to 24 logic levels, carry cells included, and stays
within about 20 tiles, so it is too deep and no placement can close it.
It failed 44 endpoints of the receive link and 4 of the coalescer on seed
2. Behind it the pipeline's S5 forwarding path (``s5_loop_moved`` into
``skip``) is at -2.03 ns on seed 2, with 14 logic levels.

Results
-------

.. list-table:: Runs of the merge, grade 8, router2 without rip-up, Fmax in MHz
   :header-rows: 1

   * - Seed
     - Router2
     - ``core_clk`` (75)
     - ``rx_clk`` (125)
     - ``tx_clk`` (125)
     - ``ctrl_clk`` (50)
     - ``hb_stat_clk`` (50)
   * - 1
     - routed at iteration 77
     - 60.57 fail
     - 142.33
     - 184.81
     - 65.11
     - 163.27
   * - 2
     - routed at iteration 113
     - 59.74 fail
     - 138.66
     - 172.21
     - 62.22
     - 139.65

.. list-table:: Before and after, grade 8, router2 without rip-up
   :header-rows: 1

   * - Netlist
     - ``core_clk``, seeds 1 and 2
     - Limiting path
   * - a4c9d38
     - 68.43 and 71.44
     - S5 forwarding of the pipeline
   * - merge with 0e77cde
     - 60.57 and 59.74
     - grant rule, ``later_slots`` into the credit counts

What failed or went unchecked
-----------------------------

Seeds 3 and 4, rip-up and grade 7 were not run on the merge. Runs with
rip-up were started and stopped at about iteration 300, with 1,077 to
1,588 arcs still failing. The merge is not a commit of main, and the
units changed after it, so its figures stand only for those four commits.
