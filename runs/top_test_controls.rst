Top with the test controls held in the flow
===========================================

A trial on the layout flow alone, after sign-off run 2: the place, tree, route
and ECO stages kept the functional constraints' case analysis on ``scan_en``
and ``test_mode`` (both 0) instead of freeing them for repair. The trial ran in
a scratch folder from the same grid stage and was not signed off.

With the controls free, repair times ``scan_en`` into every scan enable at the
functional period, with the functional port budget. Sign-off never times these
paths: ``func`` holds both controls at 0 and ``shift`` holds them at 1.
The route stage's worst path showed it::

    [INFO LPN-0116] The worst path runs from scan_en to u_apb_bridge.filled\[0\]$_DFF_P_/SE, with slack -276.687.

Scan shift paths keep their hold checks either way, since the scan flop's
``SI`` checks do not depend on ``SE``.

=============================  ================  ================
figure (flow, SS and FF)       controls free     controls held
=============================  ================  ================
setup slack, placed            -124.5 ps         68.9 ps
setup slack, clock tree        -137.9 ps         45.0 ps
setup slack, routed            -113.0 ps         52.8 ps
setup slack, ECO               0.1 ps            52.7 ps
hold slack, ECO                13.7 ps           13.4 ps
cell area, ECO                 3282 um2          3151 um2
cells, ECO                     27,068            25,953
scan_en buffers                895, 15 deep      300, 22 deep
router violations              0                 0
=============================  ================  ================

The held controls give 52 ps more setup margin for 4% less area. The change is
for the next layout of the top, with a whole sign-off run to follow; the signed
layout of run 2 is the one with the controls free.
