Flat checks
===========

The project's own checks over both levels (``make checks``), on the slice's
and the top's final layouts of runs ``slice_signoff_6`` and ``top_signoff_2``,
with the parasitics that those sign-off runs extracted. Each slice copy reads
the slice's SPEF under its instance. OpenROAD's timer ran one corner a session,
about 14 s and 1.2 GB each.

=================  ============  ===========
mode and corner    setup WNS     hold WNS
=================  ============  ===========
func, SS           +2.9 ps       +31.4 ps
shift, SS          +595.4 ps     +31.4 ps
func, FF           +252.8 ps     +12.2 ps
shift, FF          +748.2 ps     +12.2 ps
=================  ============  ===========

The worst setup path is inside the top's timebase (``arrival_number`` to
``lead``), the worst hold path inside ``u_slice5``'s seed buffer. Paths across
the slice boundary keep at least 125 ps of setup and 23 ps of hold in every
position; the budget notes record the revision made from these figures.

Clock, from the top's ``clk`` pin to every flop and SRAM clock pin: at SS the
insertion is at most 488 ps with 48.4 ps of skew, at FF at most 289.8 ps with
41.4 ps of skew (limits 600 and 100 ps). The latest sink is an SRAM clock pin
in ``u_slice3``.

Static drop, summed over the levels: VDD 0.26% + 1.01% = 1.26%, VSS 0.24% +
1.13% = 1.37% (limit 3%). SLVT share: 16,766 of 206,628 cells, 8.1% (limit
32%). Utilization: slice 53.5% without taps (sign-off, with taps, 54.0%).

Earlier, on the top's layout from before the RTL's timing changes, the same
checks failed with setup -450 ps and 141.9 ps of skew.

Not checked here: the timer of the sign-off command itself is not run flat;
port paths in OpenSTA differ from OpenROAD's by up to 51 ps, because the
mean-arrival reference register is chosen differently.

Second run
----------

The same checks on the final layouts of runs ``slice_signoff_7`` and
``top_signoff_3``, after the deskew memory's RTL change (run
``flat_checks_2``, 51 s in all):

=================  ============  ===========
mode and corner    setup WNS     hold WNS
=================  ============  ===========
func, SS           +5.5 ps       +30.1 ps
shift, SS          +570.3 ps     +30.1 ps
func, FF           +238.7 ps     +12.3 ps
shift, FF          +738.7 ps     +12.3 ps
=================  ============  ===========

Clock at SS: insertion 438.4 to 480.7 ps over all slice positions and the
top's registers, skew 42.3 ps; at FF at most 281.4 ps with 48.0 ps of skew.
Summed drop: VDD 1.27%, VSS 1.36%. SLVT: 15,132 of 209,215 cells, 7.2%.
