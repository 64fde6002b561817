make signoff from an empty build folder
=======================================

``make signoff`` rebuilds every level to the files that its sign-off
configuration reads and runs ``signoff run`` on each, partition first,
then the project's own checks. ``make signoff-NAME`` does the same for
one level. This record gives what these targets did from an empty build
folder on a new machine (15 cores, 48 GB), with the Makefile of d35eb1e
and the flow files of fb02ce7, which are those of e8bcdc4 for the
partition and for the top's stage scripts and settings.

Partition and revision B by make signoff
----------------------------------------

The partition was built by make on eight threads, 03:47 to 04:49 (62
minutes to its GDS and abstract), with the top's synthesis beside it.
The top's build (below) ran beside everything after that. Then::

    make signoff SIGNOFF_JOBS=4 \
      SIGNOFF_CONFIGS="signoff/umb_bank.toml signoff/umb_bank_eco.toml" \
      SIGNOFF_CHECKS="check-targets-umb_bank scan-flush-umb_bank scan-flush-umb_bank_eco"

ran in 71 minutes 33 seconds (peak 14.5 GB) and exited 2. Its summary::

    umb_bank: SIGNOFF PASS umb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    umb_bank_eco: SIGNOFF FAIL umb_bank_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    check-targets-umb_bank: passed
      9 passed, 0 failed
    scan-flush-umb_bank: passed
    scan-flush-umb_bank_eco: passed
    make signoff: failed: umb_bank_eco

The partition's figures are those of ``bank_rebuild_empty``: setup +10.2
ps at SS, hold +8.7 ps at FF, 49.7 mW, 24,344 timed endpoints, 217,150 um
of wire. Revision B's ECO by make took the frozen database to setup
+10.4 ps and hold +8.7 ps in its own check, with the detailed route
stopped once on DRT-1231 at ``u_wq.entry_data[1693]_reg/SE`` and routed
again, as in ``sixth_pass_bank_eco``.

Revision B failed only sign-off's record check, on its bench figures::

    fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_line_rate_wrap_ready_low_cycles, bench_line_rate_wrap_stall_cycles
    fail bench_cycles: 20794, recorded as 25525 (within 510)
    fail bench_small_msg_full_rate_stall_cycles: 58, recorded as 60 (within 1.2)
    fail bench_workload_end_ns: 18404, recorded as 23007 (within 460)
    fail bench_workload_start_ns: 254, recorded as 260 (within 5.2)

Revision B's rows in ``runs/signoff.csv`` held the figures of the bench
before the class-method bench; the base revision's rows carry the later
bench's figures. ``signoff run signoff/umb_bank_eco.toml --only
lock,design,bench --record`` wrote revision B's figures: the same as the
base revision's for the shared runs (``bench_cycles`` 20,794, workload
254 to 18,404 ns, 58 stall cycles at full rate, 0 and 0 for the two
line-rate wrap figures), with its three write-priority figures unchanged
(240, 267, 372). Then, at d35eb1e, ``make signoff-umb_bank_eco
SIGNOFF_JOBS=4`` found every file up to date and gave::

    umb_bank_eco: SIGNOFF PASS umb_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 20 minutes 54 seconds, with equivalence to the patched RTL 6 of 6,
the frozen-layout check 7 of 7 and record 28 of 28. Its figures are those
of ``sixth_pass_bank_eco``: setup +10.8 ps at SS, hold +8.7 ps at FF,
49.7 mW, 23 ECO cells.

``make runs/umb_bank_route.png`` on this build's partition wrote a
picture byte for byte the same as the committed
``runs/umb_bank_route.png``.

The top by make signoff-umb
---------------------------

``make signoff-umb SIGNOFF_JOBS=3`` started at 04:50 with the files of
fb02ce7, once the partition's views existed, and builds the top to its GDS at the thread
counts pinned in ``flow/flow.mk`` before it runs sign-off. Every figure
that it reached repeats the twelfth pass (``runs/top_twelfth_pass.rst``):

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - ended
     - figures
   * - floorplan to scan
     - 8
     - 04:53
     - n/a
   * - global placement and placement
     - 4
     - 05:24 (31 min)
     - -199.5 ps at SS, TNS -150.1 ns, 75,949 cells
   * - tree
     - 10
     - 05:53 (28 min)
     - -127.4 ps at SS, TNS -107.0 ns, 82,860 cells
   * - global route and its repair
     - 10
     - 07:25 (92 min)
     - 135 first-route overflows (M2 39, M4 72, M6 21), -243.1 ps at SS,
       -19.5 ps hold at FF, 85,091 cells

``make runs/umb_place.png`` on this placement wrote a picture byte for
byte the same as ``runs/umb_place_twelfth.png``, which is this
placement's picture. The detailed route started at 07:25 on fourteen
threads; its first two rounds read 95,258 and 52,524 violations, as on
the twelfth pass (at 30.9 GB by the third). It needs about 2 hours 15 minutes, and the top's sign-off about
2 hours after the GDS, so neither could finish before this record was
written; its figures end where the table ends.

What make signoff needs from one session
----------------------------------------

From an empty folder, the whole target takes the partition (62 to 78
minutes), the top to its GDS (about 5 hours 20 minutes), revision B's ECO
(about 25 minutes, beside the top), and the sign-off of four levels:
20 to 26 minutes for each partition level on four jobs in this run and about 2 hours for each top
level, the top on revision B being the base top's database read against
revision B's views. That is more than eight hours, so ``make signoff``
has not run to its end as one command.
