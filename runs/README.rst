Runs
====

``runs.csv`` has one row for each run that decided something, and the record
named in its last column tells the story. Slacks are in ns at ss_100C_1v60 for
setup and ff_n40C_1v95 for hold, from the flow's reports up to routing and from
the sign-off command after that. ``overflow`` counts the global router's
overflowing gcell edges and ``drc`` the router's violations or, for a sign-off
run, the DRC deck's.

``cell_area_um2`` is the area of the standard cells without taps, decap and
fill, plus the eight SRAMs, read from the stage's DEF by
``scripts/check_utilization.py``. ``utilization_pct`` is that area over the
core, 6,237,262 um2 for revisions A0 and A1 and 4,677,947 um2 for revision B0.
Both are empty for runs whose layouts were not kept, as
their area figures had been taken in other ways.

``signoff.csv`` holds the figures that the sign-off command's ``record`` check
compares with, written by ``signoff run ... --record``.
