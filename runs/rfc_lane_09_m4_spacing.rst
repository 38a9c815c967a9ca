rfc_lane run 09: M4 spacing at the memories' pin edges
======================================================

The first whole sign-off run of the lane failed the deck on rule M4.S.2 (horizontal M4
spacing of 40 nm), with 178 markers in the 61 windows it drew::

    rule/M4.S.2  178 of 'Min. horizontal spacing between M4 : 40nm' at (63.95, 44.41) ...

Each marker is a pair of edges 24 nm apart, 24 and 48 nm inside the pin edge of a
memory: at ``u_split_map`` (x = 16.89 um), ``u_leaf_1`` (63.92), and the staging macros
``u_stage_1`` to ``u_stage_4`` (32.96, 86.59, 102.66, 156.29). None lay at the line
queue. The macro's quarter-pitch shift of run 03 was not the cause, since the unshifted
staging macros show the same pattern.

The shapes came from the kit's LEF. In fakeregfile_128x64, fakeram7_128x64 and
fakeram_256x128 a signal pin is a 24 nm square at the edge (x = 0 to 0.024 um), and on
52, 34 and 67 pins it shares its height with a supply bar that starts at x = 0.048 um
(``wmask_in[14]`` of the leaf-state macro against the VSS bar at 23.808 to 23.904 um, for
example). The fakeram7_64x256 bars start at 0.096 um, so the queue is clean. Our GDS
merge read the DEF with the cells' LEF geometry and kept it for the memories, which have
no layout, so the abstract's pins and bars went into the GDS as metal. The stock flow
clears that geometry and leaves such a memory empty.

The merge now keeps only each cell's own layout. The router's M4 access stubs end exactly
at the pin's own end: none of our M4 comes nearer than 24 nm to a bar, the distance the
kit's pin itself keeps. So nothing of ours is hidden by the change, and the spacing inside
a memory is left to its maker. The sign-off's LVS then takes the memories as their LEF
pins and still passes.

=============================== ============== ==============
Figure (61 windows, same draw)  abstracts      own layout
=============================== ============== ==============
M4.S.2 markers                  178            0
Judged DRC markers              178            0
Markers of stock rules          26,306         36,287
LVS                             pass           pass
=============================== ============== ==============

The second column also has the grid of run 10, whose doubled via stacks account for most
of the rise in stock markers (V2.M3.AUX.2 2,745 to 5,671, V4.M5.AUX.2 6,475 to 13,257).
M4.S.3 fell from 366 to 59 with the memories' pins gone, and GATE.S.1 (a stock rule)
appeared with 22 markers on the new placement. The deck ran on a fifth of the windows
only, as in the first whole run. A second draw of 61 other windows (``--seed 2``) found no
judged marker either, and 38,444 in the stock rules.
