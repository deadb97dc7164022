ECO on the routed database, withdrawn
=====================================

An ECO stage (``flow/eco.tcl``, commit 9b77ddf, since removed) was tried on a copy of the detailed
route database of ``route_3`` with 4 threads. It extracted the routed wires, read the SPEF into both
corners, moved port registers more than 40 ps from the mean clock arrival at SS a level up or down
the tree, repaired hold and setup, legalized the new and resized cells with every other cell locked,
removed the wires of every net whose pins changed, and ran ``global_route -start_incremental`` and
``-end_incremental`` around the edits and ``detailed_route`` after them.

The edits themselves ran::

    routed, before the ECO
    worst slack max -17.11
    worst slack min 0.38
    [INFO RSZ-0046] Found 121 endpoints with hold violations.
    [INFO RSZ-0094] Found 25 endpoints with setup violations.
    ECO: 19 cells resized
    ECO: 377 nets to route again

A first attempt stopped in legalization (DPL-0033), since resized cells stayed locked; they are now
unlocked with the new cells. The detailed route then went through the whole die and its marker count
grew from its first tenth on::

    Completing 40% with 733189 violations.
    Completing 70% with 1182205 violations.
    Completing 90% with 1616686 violations.

The run was stopped there. The incremental global route in a session that never routed globally
most likely left every untouched net without guides, so the router treated the routed wires as
obstacles of nets it had to route again; this was not confirmed. The stage was withdrawn from the flow
before the second pass. Its port register moves were then tried in the global route stage, after the
repair rounds, on a copy of ``route_3``'s global route database: 118 registers moved, and the hold repair
after them stopped with EST-0104, so they were withdrawn too. The arrivals there put the tile request
registers 99 ps behind the mean at SS, against 63.8 ps extracted, so a move decided on those estimates
would not have matched sign-off anyway. Closing the last misses on the routed database remains open.
