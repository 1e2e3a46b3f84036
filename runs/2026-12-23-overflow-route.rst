Overflow partition, routing
===========================

The first detailed route of the overflow partition ended with 12 violations
that the router could not open, all at the north edge on M4 and M5, between
pins and VSS::

    violation type: Short
        srcs: net:scan_in[3] net:VSS
        bbox = (60.3840, 96.8850) - (60.4080, 96.9530) on Layer M5
    [WARNING DRT-9910] 12 violations are left after 6 rounds; this layout does not close.

The pins are placed before the power grid, and some of them landed between
or on the M5 straps (core_clk at x = 55.116 sits in the 72 nm gap between
the VDD and VSS straps at 55.0 and 55.192). Where the straps end at the core
edge no access to such a pin is legal. The route stage now moves every M5
pin that lies within 0.1 um of a strap to the nearest free track on its edge
(37 of 315 pins, by 0.1 to 7 um), before global routing. The floorplan's pin
placement should leave out the strap columns in the first place.

Global routing had no overflow that detailed routing could not take: 26
gcell edges were over the adjusted capacity (0.25 off M2 to M6), all with
free tracks, and the tightest spot was 102%.

==========================  ===========  ==========  ==========
Run                         GR setup ps  GR hold ps  DRC after
==========================  ===========  ==========  ==========
pins as placed              108.5        +28.3       12
pins clear of straps        118.9        +15.2       0
==========================  ===========  ==========  ==========

ASAP7 has no antenna rules, and check_antennas found nothing.
