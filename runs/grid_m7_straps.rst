Power grid: M7 straps between M6 and the M8 mesh
================================================

The grid was first built as the floorplan describes it: M1 and M2 followpins, M5 and M6 straps, and an
M8 and M9 mesh, with M6 joined straight to M8 (``add_pdn_connect -layers {M6 M8}``). pdngen stopped on
the floorplan of commit 0d481de (die 352.08 x 88.02 um)::

    [WARNING PDN-0178] Remaining channel (2.0520, 2.1510) - (350.0280, 85.8690) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

M6 and M8 both run east to west, and pdngen places vias only where straps cross, so no M6 strap ever
reached the mesh. Centring each M8 strap over an M6 strap of its own net gave the same error.

The grid now has M7 straps (0.544 um, one pair every 40 um, about 4% of the M7 tracks) and joins M6 to
M7, M7 to M8 and M8 to M9. The grid then builds, and check_power_grid reports every shape of both nets connected::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

===================== ============================= ============================
Grid                  pdngen                        check_power_grid
===================== ============================= ============================
M6 joined to M8       PDN-0179, no grid             not run
M6, M7, M8 and M9     built                         VDD and VSS connected
===================== ============================= ============================

Not checked yet: the V6 and V8 cut spacing (the DRC deck runs only on a routed GDS) and the static drop.
