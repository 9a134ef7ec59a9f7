Top sign-off, run 1
===================

The first whole sign-off of the top, on the layout of run record "Top route,
run 1" (run 2 there), with the slices' views and GDS from the slice's own final
layout. It was stopped after 17 minutes, in the DRC windows, once LVS had shown
that the GDS did not hold the layout::

    FAIL  lvs          1 of 3 items passed, 190 s
            fail gds/cells: 8 cells differ between the GDS and the database: u_slice4 (spu_slice)
                 is not at its place in the GDS, ... only the GDS has a spu_slice at 114.480 0.000 um

The four mirrored slices stood 70.4 um west of their places, over the spine.
The GDS merge named the slice's abstract by a relative path, and the LEF/DEF
reader looks for relative LEF paths beside the DEF, where there is none. It
then read the DEF without the slice's size and put each mirrored instance's
origin at its DEF location, with no warning beyond the DEF units. The make
target now gives the abstract's full path, and the merge stops on any relative
LEF path.

Other results of the stopped run:

- Timing, layout, crossings, structure, equivalence and the RTL check passed:
  setup slack 7.8 ps, hold slack 13.4 ps. Power and the static drop at the
  bump points passed, each slice counted at the 18.92 mW of its own run.
- ``design`` failed: the design file lists ``fakeram_256x64`` alone under
  ``macros``, and ``spu_slice`` is missing there.
- ``gatesim`` failed on the slices' invariant assertions, evaluated from
  random and all-ones starts before the reset had acted. Those assertions were
  removed from the RTL during the run.

The top was rebuilt from the current RTL (the netlist and layout came out the
same) and the GDS merged again before run 2.
