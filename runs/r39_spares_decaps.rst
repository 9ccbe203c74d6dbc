=============================================
r39 and r40 Spare islands and decaps
=============================================

Release 1.4 lays out the netlist of release 1.3 with spare-cell islands
after the timed global placement and decap cells before detailed routing
(mpd Specification, section 19). Both runs were made in the work folder from
the committed files, with the flow at eight threads. Neither is a sign-off
of a clean checkout: that run and the release runs have not been made yet.

r39, first layouts
==================

The first island rule placed each island at its target and counted the
distances from the targets, so an island moved to a free place could leave
a cell 23.9 µm from every island. The rule now counts from where each island
was placed and adds islands until every cell is within 20 µm, which gave 58
islands and a worst distance of 19.6 µm in the final DEF. The decaps went in
by the layout tool's insertion in the order of the static drop, 44.9% of
the whitespace (23,657 cells, 55.8 pF at TT).

The whole sign-off run of signoff/mpd_spare.toml on this layout (commit
71043a7) passed every check but record, which has no rows for the new
configuration before a recorded run::

    PASS  faults       12 of 12 items passed, 195 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL mpd_spare (not signed off): 31 passed; failed: record; not applicable: antenna, levels

The charge per cycle by region (scripts/decap_regions.py on sign-off's
power report) showed that the drop-guided insertion put the decaps where the
grid's geometry raised the drop rather than where the charge was drawn: the
correlation of tile charge and tile decap over 4 x 3 tiles was -0.25.

r40, decaps by power
====================

The routing stage now shares 40% of the whitespace over bins of 10.8 µm in
proportion to their standard cells' power, up to each bin's free area (commit
a1e573c). Sign-off's groups slack, electrical, power, drc, placement,
routing and ir passed on the layout::

    PASS  slack        36 of 36 items passed, 277 s
    PASS  drc          3 of 3 items passed, 459 s
    PASS  power        6 of 6 items passed, 505 s
    PASS  ir           2 of 2 items passed, 665 s

The project checks (make spare-checks) all passed, both bad-input targets
failed as they must, and the hand-off models were renewed. The following
table compares the releases.

=======================  ====================  ====================  ====================
Figure                   Release 1.3 (r37)     Release 1.4, r39      Release 1.4, r40
=======================  ====================  ====================  ====================
Placed cells             96,644                96,560                96,645
Spare islands, cells     0                     58, 754               58, 754
Decaps, share            0                     23,657, 44.9%         19,323, 38.4%
Decap capacitance (TT)   0                     55.8 pF               48.0 pF
Utilization, no fill     70.5%                 70.7%                 70.7%
Power, workload at TT    143.13 mW             143.01 mW             143.05 mW
Setup at SS              +39.6 ps              +52.8 ps              +34.4 ps
Hold at FF               +9.5 ps               +9.4 ps               +9.4 ps
IR drop VDD, VSS         1.66%, 1.10%          1.66%, 1.10%          1.66%, 1.10%
Wire length              -                     805,711 µm            804,563 µm
Hold buffers             4.74%                 4.45%                 4.50%
Worst spare distance     -                     19.6 µm               19.6 µm
=======================  ====================  ====================  ====================

The power moves by less than 0.1 mW. The spares' inputs are tied, so they
draw leakage alone, and the decaps have no Liberty view, so sign-off counts
nothing for them; their gate leakage by SPICE is about 0.2 µW in all.

By region, r40's decaps follow the total charge (correlation +0.25 over
4 x 3 tiles) but not the standard cells' charge alone (-0.19), since the
densest logic tiles have the least whitespace and fill their bins. At the
scale of the 55 µm tiles the weighting is therefore weak, and it is listed
as open. The rule's need is 5.07 nF against 48.0 pF placed (0.95%).
scripts/decap_regions.py fails when the power table is of another layout
(r39's table against r40's DEF: 62,082 components not in the power table).

CI
==

A fresh clone of a1e573c passed .ci/run with an empty HOME: 42 passed, 0
failed, in 20.3 minutes, with the release 1.4 lane and its frozen check.
After the readers of the check scripts were joined in one module, a fresh
clone of a4bc20f passed again: 42 passed, 0 failed, in 23.0 minutes.

Not run
=======

The clean-checkout run make signoff SIGNOFF_FLAGS=--record on releases 1.1
and 1.4 and the release runs of both configurations were not made, so
release 1.4 is not signed off and runs/signoff.csv has no rows for it.
