====================================================================
Run 2026-12-25-workload: sustained workload at exactly 2% misses
====================================================================

The workload of the specification, Section 6, drew each lookup as a miss to a
new line with a chance of 2%. At seed 1 its 31,200 records held about 12,400
lookups but met 215 misses (1.72%), so the figure of record (1,515 records per
1,000 cycles) was taken at fewer misses than the requirement's 2%. Seed 1 was
also among the easier streams.

1. Change
=========

The bench now draws the kinds of all 31,200 records first, counts the lookups
and sends exactly 2% of them, rounded, to a new line. Each lookup takes a miss
with the chance of the misses left over the lookups left, so every placement
is equally likely. The warm-up could leave the second warmed line of a set the
most recent in the cache while the bench expected the first, so the first miss
in such a set evicted a line that the stream still hit (3 of the 215 misses at
seed 1). One hit on the first line of each set before the window opens puts
the cache in the bench's order. The bench prints the lookups, the new lines and
the ``MISSES`` counter, and fails when the new lines differ from 2% of the
lookups or the counter reads fewer misses than new lines. Both checks were seen
to fail on a bad input in a copy of the bench (a sampler that placed 301
against 248, and the write-back counter read as the miss count, 115 against
248).

2. Figures
==========

``signoff run signoff/rtm.toml --only bench`` on main (the bench of this change,
RTL of commit 4c2b533) records ``bench_records_per_kcycle=1491``. The other
seeds are the same bench binary run with ``+test=workload +seed=N``, at
``MQ_ENTRIES`` = 4. The figures are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Seed
     - Lookups
     - New lines
     - ``MISSES``
     - Records per 1,000 cycles
     - Earlier stream (misses)
   * - 1
     - 12,388
     - 248
     - 248
     - 1,491
     - 1,515 (215)
   * - 2
     - 12,504
     - 250
     - 251
     - 1,515
     - 1,500 (257)
   * - 3
     - 12,493
     - 250
     - 254
     - 1,490
     - 1,454 (267)
   * - 4
     - 12,408
     - 248
     - 249
     - 1,500
     - 1,462 (267)
   * - 5
     - 12,423
     - 248
     - 248
     - 1,507
     - 1,447 (270)
   * - 6
     - 12,425
     - 249
     - 250
     - 1,487
     - 1,510 (262)
   * - 7
     - 12,529
     - 251
     - 251
     - 1,509
     - 1,542 (217)
   * - 8
     - 12,471
     - 249
     - 251
     - 1,496
     - 1,506 (234)

The mean is 1,499 at exactly 2% against 1,492 on the earlier stream, and the
spread across seeds falls from 1,447 to 1,542 to 1,487 to 1,515. The goal of
1,600 stays missed, with 1,491 as the figure of record. A copy of the RTL with
``MQ_ENTRIES`` = 8 gave 1,465 to 1,529 (mean 1,491) over the same seeds.

3. Not checked
==============

- ``MISSES`` reads up to 4 more misses than new lines (seeds 2, 3, 4, 6 and 8).
  A probe on miss-queue allocations showed a new line missed twice and, once
  each at seeds 2 and 8, a warmed line already evicted. The cause of the
  eviction order (replays changing the most-recent way, or the re-allocation
  at a fill edge of the specification, Section 5.3) was not confirmed.
- The workload shares its random source with the rest of its run, so a change
  of the warm-up or of the RTL changes the stream of a given seed. At equal miss
  counts the seeds differ by about 15 records per 1,000 cycles either way.
- The earlier-stream miss counts are the ``MISSES`` counter of that bench, run
  at each seed with ``+seed=N`` in a copy of the repository at the commit
  before this change.
