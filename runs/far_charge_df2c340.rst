Fast level of the far path charge, commit df2c340
=================================================

The far path charge of 44 units a record held one queue in ring order
behind a hole (``rate_far_in_order``) at 8.19 M records/s, because it
charged every far record as if it took the slow path, while the store
engine decides a record at the cached tail in 2 or 3 cycles. Commit
df2c340 adds a fast level of 15 units a record, with the engine and the
output counted side by side and a reserve of 32 units, which the rule
uses while the engine only decides far records at its cached or parked
tail and at most one far node holds three records (Specification, Far
path charge, review row 161).

A first form allowed the fast level beside any number of far nodes of
three records. The ASIC then collected frame credits at the fast level
while the reorder store filled and spent them on records that completed
those far lines, and two passing cases failed. The withheld level beside
more than one such node mended both, and ``rate_far_beside_queue``, whose
other queue holds 17 of them, lost what the first form gave it.

.. list-table:: Short cases, ``make -C tb verilator``
   :header-rows: 1

   * - Case
     - b193746
     - First form
     - df2c340
   * - ``rate_far_in_order_short``
     - 8.2 M records/s
     - 23.98 M records/s
     - 23.98 M records/s
   * - ``rate_far_beside_queue_short``
     - 10.03 M records/s
     - 43.41 M records/s
     - 10.03 M records/s
   * - ``drain_full_store``
     - 1,613.8 ns
     - 3,631.4 ns, fail
     - 1,613.8 ns
   * - ``store_full_in_order``
     - 1,330.5 ns
     - 2,121.5 ns, fail
     - 1,330.5 ns
   * - ``far_three_after_traffic``
     - 3,586.2 ns, listed
     - 3,790.2 ns, listed
     - 3,586.2 ns, listed

In the first form the grants of ``drain_full_store`` showed four frames
out at the fast level (far field 2 in ``LGRANT``) up to 98.05 us, when
the store filled:

::

    97.4649 F=4 U=0 H=1 T=340 far=2 W=1
    98.0516 F=4 U=0 H=1 T=342 far=2 W=1
    107.145 F=0 U=7 H=4 T=322 far=1 W=0

and lines 15 to 19 then left 3,071.4 to 3,631.4 ns after their records.

The full-length runs of df2c340 (``run_case.py --full --wall 20000``)
gave ``rate_far_in_order`` 23.45 and ``rate_far_beside_queue`` 10.05 M
records/s, ``latency_worst`` 1,867.1 ns, random seeds 1 to 4 at 1,693.4,
1,732.7, 2,193.8 and 2,217.4 ns (seeds 3 and 4 listed), and
``teardown_one_three_slot_line`` 34.31 M records/s over the run. In that
last case the drain check first failed, with 6 frame credits held on the
quiet link against the 2 that the rule allows there, all granted at the
fast level. The check on that branch was then changed to accept credits
left by a grant at the fast level, so that the case failed first on its
rate. That change was not kept: the design of 0b57c8f keeps the count of
the grant rule in the drain check, and the case fails it (review row
164, ``runs/release_289cc3a.rst``).

The receive link out of context (``THREADS=1 SPEED=8 SEED=1 sh
flow/ooc.sh rx_link``) was run before and after:

.. list-table:: ``rx_link`` at grade 8, seed 1, Fmax in MHz
   :header-rows: 1

   * - Design
     - ``core_clk`` (aim 100)
     - ``rx_clk_p`` (aim 167)
     - LUT4
   * - b193746
     - 119.13
     - 157.18
     - 4,862
   * - df2c340
     - 113.12
     - 157.63
     - 5,093

Both slowest ``core_clk`` paths run from the frame count through the
room tables into a carry chain of the rooms, with seven LUT levels ahead
of the carry chain, 2.56 and 2.60 ns of logic and 5.83 and 6.24 ns of
routing.

What failed or went unchecked
-----------------------------

The full device was not placed and routed with df2c340, and grade 7 was
not run. ``rate_far_in_order`` and ``rate_far_beside_queue`` still miss
50 M records/s. The coalescer's timing of ``far_slow`` has no unit case.
