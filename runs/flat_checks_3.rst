Flat checks, run 3
==================

The project's own checks (``make own-checks``) on the final layouts of runs
``slice_signoff_8`` and ``top_signoff_5``, with the parasitics that those
sign-off runs extracted and the timer settings that match the sign-off timer.
All of them passed, in 60 s.

=================  ============  ===========
mode and corner    setup WNS     hold WNS
=================  ============  ===========
func, SS           +40.0 ps      +30.8 ps
shift, SS          +432.0 ps     +30.8 ps
func, FF           +273.5 ps     +12.7 ps
shift, FF          +669.3 ps     +12.7 ps
=================  ============  ===========

The worst setup path is inside ``u_slice3``, from the correlator's
``look_pointer[30]`` to ``view_address[36]``, the window-pointer step. The
timebase's lead pipeline, which limited run 2 to +5.5 ps, is no longer among
the worst paths. The worst hold path is inside the top's timebase. Across the
slice boundary every position keeps at least 109.7 ps of setup (``u_slice3``,
outputs) and 21.8 ps of hold (``u_slice7``, inputs at FF), so the slice's
budget set holds in all eight positions and both orientations.

Clock, from the top's ``clk`` pin to every flop and SRAM clock pin:

======  ==============  ==============  ==========
corner  insertion min   insertion max   skew
======  ==============  ==============  ==========
SS      435.2 ps        476.6 ps        41.3 ps
FF      242.4 ps        277.3 ps        34.9 ps
======  ==============  ==============  ==========

The latest sink at SS is a crossbar register of the top, the earliest a
slice 5 input register. The slice alone has 226.5 ps of insertion at most and
25.2 ps of skew at SS.

=======================  ===================================  ==========
check                    figure                               limit
=======================  ===================================  ==========
static drop, summed      VDD 0.26% + 1.01% = 1.27%,           3%
                         VSS 0.30% + 1.13% = 1.43%
SLVT share               12,555 of 208,290 cells, 6.0%        32%
slice utilization        54.3% without taps, 54.7% with       54%
scan shift               all 4 slice chains and 36 top        every bit
                         chains (32 through the slices)
four-state reset         no control output unknown            none
=======================  ===================================  ==========

Against run 2 (``flat_checks_2``), setup at SS rose from +5.5 to +40.0 ps,
hold at FF is +12.7 against +12.3 ps, insertion fell from 480.7 to 476.6 ps
and skew from 42.3 to 41.3 ps.

Not checked here: the sign-off command's own timer is not run flat; the flat
sessions use the layout tool's timer with the sign-off timer's settings.
