Release 1.4 function and verification
=====================================

The 1.4 RTL is 1.3's with ID 0x5350_0014, applied by ``make cp-sources`` as
the patches of ``eco/1.4`` after those of 1.1 to 1.3. These runs check it
before any compact layout is signed off: the bench in both simulators, the
case files against their generator, the sign-off's function checks on the
two new configurations ``spu_slice_compact`` and ``spu_top_compact``, and the
proof against 1.3. They were made on commits 2dcdc7b to 6823793 at ``-j 4``
(the bench build on two threads), one at a time, beside other engineers'
layout runs.

The bench read 1.3's case files
-------------------------------

The first sign-off runs of both configurations failed their bench on the
second chain:

::

    FAIL  bench        14 of 15 items passed, 92 s
        fail run/test=enable_shared+enable_missing+...: BENCH FAIL edge 14846: access 4: 000 reads
        53500014, expected 53500013, after: core reset: LINK_ENABLE written again, ...

``make cp-bench`` passed the same runs, because it names the case folder
with ``+cases``. The sign-off passes no such argument, and the bench's
default folder was still ``build/spu_lp/src/tests/cases/bench/``, written by
1.3's patch, so the 1.4 bench read 1.3's ``link_access.hex``. This is the
fault that stopped ``slice_lp_signoff_2`` at 1.3. Commit a85fa9b mends the
default in ``eco/1.4/tb.patch``.

Until then the runs went on with a copy of the 1.4 bench in which only that
line names ``build/spu_compact/src``, and with copies of the two sign-off
configurations and design files that point at it (in ``build/cp_stand_in``,
not committed). The copy equals the bench that the mended patch writes, byte
for byte, so the mutant and coverage figures below hold for the committed
configurations. The top's copy also included the 1.0 layout settings
(``spu_top.layout.toml``) for ``cp_top_bench_2`` and ``cp_top_mutants_1``,
before the compact block's own file existed; the two differ in the bump
feed points alone, which no function check reads.

Case files
----------

``link_access.hex`` is written by ``model/gen_cases.py``. The 1.4 generator,
run in a copy whose case folder starts empty (``make cp-bench-cases``),
writes all 28 files of the patched copy byte for byte. With the model's ID
set back to 1.3's (``make cp-bench-cases-fault``) only ``link_access.hex``
differs.

Proof against 1.3
-----------------

``make cp-equivalence-rtl`` runs the equivalence step of 1.3's proof against
1.2 with 1.3 as the reference. At the top it passes:

::

    spu_top: exception: ID read value, reference spu_apb_regs.sv has ID = 32'h5350_0014 (one line) ...
    spu_top: reference: 3158 registers pair by name, 0 of them after a rename
    spu_top: against 1.2 with the listed exceptions: EQUIVALENT (exit 0) in 7 s, ... mode strict, register by register
    spu_top: netlist against its own sources: EQUIVALENT (exit 0) in 5 s
    spu_top: against 1.2 as released: points that differ (3): u_apb_regs.read_data[0], [1], [2]

The three points are the ID bits in which 0x13 and 0x14 differ. The step
names its reference "1.2" in every line, since it was written for 1.3's
proof.

At the slice it fails before any proof, with ``gated 0 of 2 macros``. The
step puts a clock gate on each SRAM clock of the reference, 1.3's exception
against 1.2, and stops when it finds none to gate; the 1.3 reference has its
gates already. The slice's 11 source files are equal byte for byte in the
1.3 and 1.4 copies, so the slice has no difference to find, but no proof of
it was made. The step needs to make the SRAM clock exception only where the
reference's SRAMs take ``clk`` straight, and to expect no difference against
the reference as released where it made none.

``make cp-equivalence-rtl-fault`` sets bit 0 of ROUTE's reset value in a copy
of the 1.4 RTL. The top's proof ends ``NOT-EQUIVALENT`` with one point,
``u_apb_regs.route[0]``, and the target passes.

Runs
----

============================  ==========  ========================================================
run                           verdict     figures
============================  ==========  ========================================================
``cp_cases_1``                pass        28 of 28 files equal; with 1.3's ID, 1 differs
``cp_bench_1``                pass        12 of 12 in Verilator, 12 of 12 four-state, 177 s;
                                          24 stubs a crossing, latency 7, spread 0
``cp_slice_bench_1``          FAIL        lock 3/3, design 14/14, bench 14 of 15 (1.3 cases)
``cp_top_bench_1``            FAIL        lock 3/3, design 14/14, bench 15 of 16 (1.3 cases)
``cp_slice_bench_2``          PARTIAL     lock 3/3, design 14/14, bench 15/15 (copy of bench)
``cp_top_bench_2``            PARTIAL     lock 3/3, design 14/14, bench 16/16 (copy of bench)
``cp_slice_bench_3``          PARTIAL     lock 3/3, design 14/14, bench 15/15 (a85fa9b's bench)
``cp_top_bench_3``            PARTIAL     lock 3/3, design 14/14, bench 16/16 (a85fa9b's bench)
``cp_top_mutants_1``          PARTIAL     29 of 30 (3 more proved equivalent), 20 of 20; 797 s
``cp_slice_mutants_1``        PARTIAL     29 of 30, 18 of 20 (one by a hang); 354 s
``cp_top_coverage_1``         PARTIAL     lines 929 of 929, branches 392 of 394
``cp_slice_coverage_1``       PARTIAL     lines 603 of 603, branches 246 of 246
``cp_equivalence_1``          FAIL        top: strict proof, 3158 registers; slice: no proof
``cp_equivalence_fault_1``    pass        planted ROUTE reset caught at ``u_apb_regs.route[0]``
``cp_ci_groups_1``            FAIL        the three new CI groups on a fresh clone of a85fa9b:
                                          80 s, 27 s (FAIL), 170 s
============================  ==========  ========================================================

PARTIAL is the sign-off's best verdict for a run with ``--only``, given when
every check that ran passed.

Mutant draws against 1.3
------------------------

=================================  =====================  ============
draw                               1.3 (``release_7``)    1.4
=================================  =====================  ============
slice, all modules (26 of 30)      29 of 30               29 of 30
slice, control logic (14 of 20)    18 of 20               18 of 20
top, all modules (26 of 30)        29 of 30               29 of 30
top, control logic (14 of 20)      20 of 20               20 of 20
=================================  =====================  ============

Every survivor is one of 1.3's:

::

    slice  21 (all)      spu_deskew.sv:214  u_deskew.rd_data[51] stuck at 1 in 'end else if (read_issued) begin'
    slice  93 (control)  spu_deskew.sv:91   u_deskew.head_held stuck at 0 in '!head_held', in u_deskew.write_go
    slice 107 (control)  spu_deskew.sv:83   'read_address[3:0] == 4'd0' stuck at 1, in u_deskew.reading_slot
    top    24 (all)      spu_deskew.sv:178  'push_address[3:1] == 3'd0' stuck at 0, in u_slice5.u_deskew.slot_valid

Slice mutant 99, ``ready_count == 2'd3`` stuck at 0 in ``u_ingress.in_tready``,
hung the bench and counts as caught. No better test was written for the
survivors in 1.4; the verification notes (Mutant survivors) give why each
needs a bench of the slice.

After commit a85fa9b the committed configurations pass their lock, design
and bench checks as they stand (``cp_slice_bench_3``, ``cp_top_bench_3``).

CI groups
---------

The three groups that CI gains were timed on a fresh clone of a85fa9b with
an empty build folder, at 4 threads (CI gives the layout 8) and low priority
beside other runs:

====================================================  =======  ======
group                                                 time     result
====================================================  =======  ======
release 1.4: patched copy, lock, design, bench        80 s     pass
compact slice flow to global placement, floorplan     27 s     FAIL
early sign-off of the compact levels (``-j 2``)       170 s    pass
====================================================  =======  ======

The early group took 204 s with its two runs one after the other (slice
121 s, top 74 s), so the two now run side by side. The flow group fails its
floorplan check at placement:

::

    4_2_place: setup WNS 78.8 ps, TNS 0.0 ps, hold WNS 20.4 ps, cell area 3209.8 um2, utilization 58.9%
    FAULT utilization: 58.9% of the core, outside 60% to 67% before routing

The compact slice before its repair, tree and spares stands under the lower
edge of its own window. The window and the check belong to the compact
floorplan, and the group stays in CI as a listed miss until they agree.
With about 280 s more, CI comes to about 25 minutes on the last measured
runs (1,204 s in ``ci_lp_4``, 1,433 s in ``ci_lp_5``).

Not run here
------------

- The slice's proof against 1.3, as above.
- Gate-level runs, the ``equiv`` and ``rtl`` checks and every layout check:
  they need the compact layouts and belong to the whole sign-off runs.
- A whole CI run (``.ci/run``) with the new groups.
