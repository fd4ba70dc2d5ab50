DRC of the routing stage with its patches
=========================================

Run signoff-04 failed DRC in six rules (V1.M2.EN.2 49,032, M3.S.6 3,636, M2.S.6 697, V1.S.3 73, M4.S.2 4, M2.S.2 3
markers), after its ECO stage had written the database once ``extract_parasitics`` had stripped the router's
minimum-area patches. To show where the classes come from, the routing stage's own database of that run
(``final.odb`` of the routing stage, 136,799 patches in its DEF) was streamed with ``flow/stream.py`` and given to the
command alone, four jobs::

   signoff run signoff/sav.toml --only drc,routing -D backend=<probe folder> -j 4 --out <probe folder>/out

The run was stopped after 20 of its 256 windows, once the cause below was clear, so the command gave no verdict.

The command numbers its windows differently in each run, so the markers of signoff-04 are counted over the areas of
the 20 windows that this run judged.

==================  ================================  ================================
rule                signoff-04, same 20 window areas  routing stage, 20 windows
==================  ================================  ================================
V1.M2.EN.2          7,168                             5
M3.S.6              979                               0
M2.S.6              215                               2
V1.S.3              25                                0
M4.S.2              2                                 0
M2.S.2              1                                 2
==================  ================================  ================================

The patches account for all but nine markers. The nine sit on the edge of their window. A window's GDS holds every
shape that touches the window, whole, and nothing else, and the deck runs on it without a border. The marker of
window 0 at (194.976, 27.756) is a V1 whose M2 end-cap is a router patch from x 194.962 to 194.985; the window's edge
lies between 194.985 and 194.994, so the window holds the via and its pad but not the patch, and the via is judged
without its end-cap. The M2.S.2 and M2.S.6 markers of windows 7 and 9 at (215.743, 107.784) are two via pads whose
wires run east from x 215.748 beyond the window's edge, so the pads are judged as two short stubs 18 nm apart. On the
whole GDS each of these vias is enclosed and each pad is part of its wire.

The project's own check ``make drc-markers`` (script ``scripts/drc_markers.py``) stands in for these markers. It
reads the rules that failed from the command's report, takes each marker of those rules, and runs the kit's own deck
on a clip of the whole GDS reaching 2 um around every marker; a marker stands if the same rule fires within 0.1 um of
it. All nine markers of the 20 windows cleared. Given window 0's own GDS in place of the whole layout, with the markers
of the first eight windows, the three V1.M2.EN.2 markers of window 0 stood and the check failed, as it must on a
layout that lacks the patches::

   markers that stand on the whole layout: 0 of 9
   PASS every marker clears on the whole layout

   markers that stand on the whole layout: 3 of 5
   FAIL 3 markers stand on the whole layout

Not checked: the other 236 windows of the routing stage, and whether the command's windows on the final database of
the closing run show markers of the same kind. The pending row for DRC carries this cause as a fault of the command.
