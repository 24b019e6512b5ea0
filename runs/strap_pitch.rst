TopMetal1 strap pitch
=====================

The first grid put a VDD and a VSS TopMetal1 strap every 60 um, as the platform's grid does every 75.6 um. Each
standard-cell row reaches the straps only through its Metal1 rails, which run parallel to the Metal5 straps and so
join the grid only where a TopMetal1 strap crosses them. We estimated the static drop of the K = 3 placement with
OpenROAD's analyze_power_grid at the slow corner, with the tool's default switching activity, parasitics estimated
from the placement and every TopMetal1 pin as a feed::

    Net              : VDD
    Total power      : 3.27e-01 W
    Worstcase IR drop: 6.32e-02 V
    Percentage drop  : 5.85 %

The drop is not spread evenly. The average was under 1 mV, and the worst rows lay in one dense region of XOR-rich
datapath logic near x = 1080 um, where the estimate puts about 2 mW into 50 x 25 um. Every rail there had its vias
at every strap, so the cause is the length of rail between straps, not a missing connection.

We regridded the same placement at smaller pitches. At 30 um one VSS strap first overhung the east end of the rails
and lost its vias (PSM-0069 on VSS), so the strap pattern is now centred on the core instead of starting at a fixed
offset. The full flow was then run again at 30 um.

=================  ===========  ===========  ==========================================
Strap pitch        VDD drop     VSS drop     Run
=================  ===========  ===========  ==========================================
60 um              5.85%        3.34%        k3-placement
40 um              3.44%        not read     regrid of k3-placement
30 um              2.59%        not read     regrid of k3-placement
30 um              3.30%        1.12%        strap-pitch-30 (flow rerun, new placement)
=================  ===========  ===========  ==========================================

The limit is 3% per rail. The figures rest on default activity, not on the workload, and sign-off judges the drop
with the workload's activity and extracted parasitics, so they are estimates. The worst spot moved with the
placement (row 192 at 60 um, row 228 at 30 um) while staying in the same region. At 30 um the straps' via stacks
block about 17% of the vertical Metal2 and Metal4 tracks, against 9% at 60 um; routing has not been run to show
what that costs.
