Testbench build time
====================

Sign-off builds the top's testbench with Verilator at -O1 and four make
jobs. Verilator inlined every task of ``umb_tb`` into the one coroutine of
its initial block, again at each call, so one function of about 135,000
lines filled ``Vbench_umb_tb__0.cpp`` (10.4 MB). A coroutine cannot be
split across files, and g++ took about 20 minutes on that file alone,
serially. Verilator's ``no_inline_task`` is refused on tasks that touch
module variables (IMPURE), so it could not serve.

The bench's functions and tasks are now methods of one class declared in
``umb_tb`` (34d0275). Each method is a C++ function of its own, and the
module's clock-edge processes and initial block call them through one
object. Every variable stays in the module. Verilator's lifetime pass then
dropped a write to a module variable that other processes read between two
writes in one method (``mixed_forward`` failed with seven errors), so the
module's variables are declared public in a ``verilator_config`` block,
which keeps every write.

.. list-table::
   :header-rows: 1

   * - build
     - generated C++
     - largest file
     - C++ compile
     - sign-off's bench step
   * - one module (8ffdfaa)
     - 21.4 MB in 55 files
     - 10.3 MB
     - 1,209 s
     - 2,337 s
   * - methods of one class (34d0275)
     - 12.2 MB in 65 files
     - 0.97 MB
     - 30 s
     - 56 s

Times were taken with the layout's route on twelve threads beside them. All
twelve runs, and the seven chained tests each run alone, print the same
lines before and after, Verilator's own report aside.

Sign-off's source and bench groups on 34d0275, three jobs beside the route
(``signoff run signoff/umb.toml -j 3 --only lock,design,bench,coverage,mutants``),
took 8 minutes 50 seconds against 62 minutes on four jobs at 8ffdfaa::

    PASS  bench        16 of 16 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 169 s
    PASS  mutants      2 of 2 items passed, 529 s
            note: survivor 26 (all): rtl/umb_classify.sv:931: bit 2 of a constant inverted in 'if (action == ACT_NEW) begin', ...
    figures: bench_ingress_4k_cycles=64 bench_move_4k_cycles=64 ... bench_small_msg_line_rate_stall_cycles=0
      bench_small_msg_moves_per_kcycle=741 bench_small_msg_full_rate_stall_cycles=58 bench_line_rate_wrap_stall_cycles=0 ...

The survivor is the one listed before (``runs/mutant_survivors.rst``).

The revision B bench, ``eco/20_bench.patch`` applied to the new file with
no fuzz, passes its twelve runs by ``make sim-eco`` (build and runs in
1 minute 54 seconds). Not run: revision B's bench through sign-off, and
the partition's own bench, which is a separate file and was not changed. Waits inside class methods
now go through Verilator's dynamic triggers rather than static ones, and
only the module's variables are kept public, so a method's own locals are
still open to the same lifetime fault.
