Repeatability: the clock tree stage's order of deletions
=======================================================

``signoff_12`` parted from ``signoff_11`` at the clock tree stage: the two ``8_cts.odb`` hold the same
instances with the same masters, places and orientations and the same nets, but 8 of the repair cells
sit in other slots of the instance table, and the detailed router, which visits the instances in that
order, routed differently from there on (``runs/signoff_12.rst``). That record named the jobs beside
the run and the clone's path as the known differences. This record runs the stage alone to find the
cause.

Runs
----

Each run is the clock tree stage (``flow/cts.tcl``) on ``signoff_11``'s placement (``7_place.odb``,
6af0387052804262c2f821b9b8754cb7), at 8 threads unless stated, writing into a folder of its own, on
the machine of ``signoff_11`` to ``signoff_13``. A database is compared with ``signoff_11``'s
(7027bfbef451ea39174935fe99656bdc) by MD5, and by a listing of every instance in table order (name,
master, place, orientation) and every net with its pins: "slots" counts the table positions that hold
another instance, and "content" says whether the sorted listings are equal.

==== ============================== ================================== ================ ======== =======
Run  Stage                          Beside it                          ``8_cts.odb``    Slots    Content
==== ============================== ================================== ================ ======== =======
t1   scratch copy with listings,    ``signoff_13``'s detailed route    71a70ccd         50       differs
     1 thread
a    scratch copy with listings     run b and six busy loops (22        5397ba24         50       same
                                    threads on 15 cores)
b    as a                           run a and the busy loops           5397ba24         50       same
q    2dadfe8, from ``signoff_12``'s nothing                            1f7954c5         48       same
     clone, the make's variables
e    2dadfe8, from ``signoff_13``'s runs f and g                       7027bfbe         0        same
     clone
f    as e, one more environment     runs e and g                       a7ace31e         48       same
     variable
g    as e                           runs e and f                       047ee431         12       same
h    6a523fe (the fix below)        runs i and j                       a7555b8c         50       same
i    as h, one more variable        runs h and j                       a7555b8c         50       same
j    as h, another variable         runs h and i                       a7555b8c         50       same
==== ============================== ================================== ================ ======== =======

The scratch copy of the stage writes the listing after each step and is not committed. Run t1 parts
from run a in content at the first setup repair (other ``rebuffer`` cells), so the thread count is an
input of the stage, as the flow already assumes by pinning it at 8. Runs a and b agree with each other
in every step's listing, under a load heavier than ``signoff_12``'s. Runs e and g, the same command in
the same environment side by side, wrote different databases, and so did q, alone on the machine. So
neither load nor the path decides the slots: they change from one process to the next. Of the runs of
the plain stage, ``signoff_10``, ``signoff_11``, ``signoff_13`` and e wrote ``signoff_11``'s database,
and ``signoff_12``, q, f and g wrote others.

Cause
-----

After the scan chains are stitched again along the tree, the stage deletes the buffers that served
only the old shift steps, looping over ``[lsort -unique $old_buffers]``. The list holds the objects'
Tcl handles, whose text spells the object's memory address byte by byte from the lowest. Three sessions
that read the same database printed the same instance as::

    _f8f2d20dcf550000_p_odb__dbInst
    _f8f2949460550000_p_odb__dbInst
    _f802583a43560000_p_odb__dbInst

since each process places its heap at another address. Sorting such text orders the buffers by their
address bytes from the lowest, which is another order wherever the higher bytes decide, so the
deletions ran in an order that changed from process to process. The instance table reuses freed
slots for the next cells that it creates, so the cells that the later repairs add took other slots:
in ``signoff_12``, ``rebuffer4964`` and ``rebuffer4965`` of the first setup repair and six ``hold``
cells of the hold repair traded places in pairs. Everything that the stage computes from names, places
and nets came out the same, which is why its log and the global route stage's log were the same line
for line.

Fix
---

From 6a523fe the stage visits the buffers in the order of their names, and looks each one up by name.
Runs h, i and j, with three different environments side by side, then wrote one database. Its
instances, places and nets are ``signoff_11``'s, but 50 slots hold other instances than there, so the
routes and every database after the clock tree differ from release 1.2's. ``signoff_14`` builds that
flow from a fresh clone.

No other stage sorts objects by their handles: the other sorts in ``flow/`` order file names, cell
names or places, and dictionaries keyed by handles keep the order in which they were filled.
