rfc_lane run 03: detailed route at a macro's pin column
=======================================================

The first detailed route stopped after four rounds with 337 violations, the router
reporting that the count no longer fell. All of them lay at x = 63.888 to 64.0 um,
the pin edge of ``u_leaf_state.u_leaf_1/u_macro`` (R0), on M4 and M5::

    violation type: Lef58EolKeepOut
        srcs: net:_08195_ net:VDD
        bbox = (63.9360, 21.3120) - (63.9610, 21.3120) on Layer M4
    [WARNING DRT-9910] 337 violations are left after 4 rounds; this layout does not close.

The other R0 and MY macros routed clean. Their pin centres lie 8 to 14 nm off an
M5 track, but this macro's pins lay exactly on one (63.900 um), so every access via
fell on one track beside the macro's M4 supply bars. Two trials on the routed
database, the macro moved by 12 nm and by 24 nm, both routed with no violation.
The floorplan now moves any macro whose pin column lies within an eighth of a pitch
of an M5 track by a quarter pitch.

========================= ============ ============
Figure                    on track     12 nm off
========================= ============ ============
Router violations         337          0
Rounds                    4            8
========================= ============ ============
