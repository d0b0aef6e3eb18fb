# First placement of the full RTL

`placement_first.png` shows the placed database `build/scan_converter/4_place.odb` (make place) as drawn by
KLayout from its DEF: the four bank pairs standing in the west arm, the neighbour store along the north edge,
the two angle tables at the east end of the lower arm and the blocked notch in the north-east.

This run is the first one with every RTL unit present. Synthesis gave 116,716 cells, 59,485 of them ABC buffers
that the floorplan step removes, so 61,030 standard cells were placed (9,789 flops, all scan flops, and 27 clock
gates). Their area of about 1.16 mm2 fills the free core area to 76.6% (by the floorplan check), against the 52% that the outline was sized for,
and the slow corner in func mode reads a worst setup slack of -9.65 ns (TNS -6977 ns) before any timing repair.
The floorplan check fails on utilization only. Routing congestion was not measured.
