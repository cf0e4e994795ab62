Slack under the kit update's capacitance
========================================

The kit update raises M2 to M5 capacitance per unit length by 10%. ``make kit-update`` derives the
released layer RC and extraction rules from the installed kit, and ``make eco-measure`` extracts the
routed layout with both and times it (OpenROAD, slow corner for setup, fast for hold). Measured on the
final layout of run 4 (``6_final.def``, 65,876 instances):

============================= ===================== ===================== ====================
Rules                         Extracted capacitance Setup WNS / TNS (SS)  Hold WNS / TNS (FF)
============================= ===================== ===================== ====================
installed kit                 106.4 pF              +77.3 / 0 ps          +11.3 / 0 ps
kit update                    114.8 pF (+7.9%)      +71.9 / 0 ps          +11.3 / 0 ps
============================= ===================== ===================== ====================

The raised capacitance costs 5.4 ps of setup and nothing of hold, so the ECO will be sized by the banned
cells, not by timing. The same netlist holds 8,744 instances of a banned cell, all BUFx2 (8,543 RVT,
131 LVT, 70 SLVT): 7,314 hold buffers, 615 input and 438 output buffers, 338 from rebuffering and 39
from slew repair. Synthesis itself uses none, since the flow already bars the xp drives.

The flow's own SPEF of the same layout totals 115.3 pF against 106.4 pF from this extraction with the
same rules; its setup slack (76.4 ps) is close to this one, and the cause of the difference was not
found. The measurement has not been repeated on run 5.
