Full-size place and route, grade 8, shared transmit edge clock (9995d9c)
=========================================================================

Up to 068b513 the 8 data ODDRX2F of bank 2 took ECLK from an ECLKSYNCB of
bank 2, while their SCLK came from the CLKDIVF of bank 3, which ran from
ECLKSYNCB1 of bank 3. The two ECLKSYNCB took ``STOP`` from one fabric
register over separate routes, and no check looked at the relation
(review row 153). At 9995d9c one ECLKSYNCB of bank 3 drives the CLKDIVF
and ECLK0 of both banks, bank 2 taking it over the neighbour connection
of the right edge clock tile, and ``flow/iocheck.py`` fails any x2
register with data whose edge clock is not the one of its divider
(Specification, Edge and word clocks).

The check was first applied to the routed outputs of ``make pnr-seeds``
at 068b513, the design of 1805c7d, with the I/O tables of that commit. The
old check had passed all four seeds. The new one fails each of them on
the 8 lanes of bank 2:

.. code-block:: text

   iocheck: transmit edge clock, ECLKSYNCB at X126/Y47/ECLKSYNC1_BK3 drives X126/Y46/CLKDIV1 and 11 x2 registers in bank 3
   iocheck: FAIL tx_data_p[10]: edge clock from the ECLKSYNCB at X126/Y46/ECLKSYNC0_BK2, but its word clock
            divider tx.phy.divider runs from X126/Y47/ECLKSYNC1_BK3; the two must share one ECLKSYNCB ...
   iocheck: 61 ports and 19 figures checked, 8 disagreements
   iocheck: FAIL

The runs at 9995d9c are ``make pnr SEED=4`` and ``make pnr SEED=1`` to
``SEED=3`` side by side on one thread each, then ``make pnr-seeds``, which
reused the four routed runs and printed their reports again. The machine
was shared with other runs. nextpnr-ecp5 packs the shared clock as
intended on every seed:

.. code-block:: text

   Info: Promoted 'tx.phy.eclk' to bank 3 ECLK0.
   Info: Promoted 'tx.phy.eclk' to bank 2 ECLK0.
   Info: Promoted 'tx.phy.eclk90' to bank 3 ECLK1.
   iocheck: transmit edge clock, ECLKSYNCB at X126/Y47/ECLKSYNC0_BK3 drives X126/Y46/CLKDIV0 and 19 x2 registers in banks 2 and 3
   iocheck: transmit edge clock routed from ECLKSYNCB to bank 2 ECLK0 0.100 ns, bank 3 ECLK0 0.100 ns
   iocheck: transmit word clock routed from CDIVX to DCCA 0.150 ns, then to the registers 0.000 to 0.000 ns

The configuration of seed 4 holds ``arc: E2_JECLK0 E2_JNEIGHBORECLK0``
in the right edge clock tile and sets no mode for an ECLKSYNCB of bank 2.

.. list-table:: Grade 8, Fmax in MHz, before (068b513) and after (9995d9c)
   :header-rows: 1

   * - Seed
     - ``core_clk`` (75) before
     - ``core_clk`` after
     - ``tx_clk`` (125) before
     - ``tx_clk`` after
     - I/O check before, with the new check
     - I/O check after
   * - 1
     - 73.92 (misses)
     - 77.40
     - 198.29
     - 147.82
     - 8 disagreements
     - pass
   * - 2
     - 75.11
     - 76.38
     - 170.42
     - 184.95
     - 8 disagreements
     - pass
   * - 3
     - 75.42
     - 75.66
     - 202.88
     - 189.79
     - 8 disagreements
     - pass
   * - 4
     - 80.59
     - 74.14 (misses)
     - 190.77
     - 199.72
     - 8 disagreements
     - pass

At 9995d9c ``rx_clk`` reaches 146.05 to 149.99 MHz, ``ctrl_clk`` 73.44
to 76.07 and ``hb_stat_clk`` 154.89 to 169.43. Every seed routes without
overuse (router2 iterations 68, 62, 90 and 85), lists no hold violation,
keeps each of its 316 crossings within the bound of its row (317 at
068b513, where a third ECLKSYNCB took ``STOP``) and passes the I/O check
with 22 figures. Seed 4, the committed seed, misses ``core_clk`` by 0.15 ns in
the output queue's slot compare, the path of the listed coalescer miss,
so ``make pnr-seeds`` fails with "committed seed missed, 3 of 3 others
met":

.. code-block:: text

   path 1: slack -0.15 ns, arrival 13.49 ns (traced 13.60)
     from core.output_fifo.void_fifo.head_reg.advance_... at X91/Y29
     to   core.output_fifo.reserved_slots.0.3_DO_..._TRELLIS_FF_DI_Q_... at X84/Y36
     16 logic levels, 10.50 ns routing, 3.10 ns cells

The change touches no ``core_clk`` logic. It renames cells of the
transmit clock block, so the placer starts from another order, and seed
4 lands the output queue differently. The committed seed was not changed.

Not checked: the delays that the check prints are those of nextpnr's
timing model, which gives the dedicated edge and primary clock trees
fixed values, so they say nothing of the skew between banks 2 and 3 on
the device. ``make bit`` was not run, and ecppack packed the seed 4
configuration by hand into 1,471,423 bytes. Grade 7 was not run.
