Top run 17: the fixed grid and a BUFx12f tree, routed
=====================================================

Run ``top_17`` builds the top from synthesis against the views of run
``lane_17``'s final lane, with the grid of commit ``f7521aa`` (the lanes'
M6 to M7 vias under the top's full-height M7 straps, checked by
``check_power_grid`` after the grid is built) and the tree settings of
commit ``6c4988d`` (BUFx12f root and level buffers, BUFx6f sinks, tree
buffers tied to the supplies before they are fixed). Placement, tree and
global route are in ``runs/runs.csv``. The detailed route ran on 14 threads
with nothing else large beside it, and ends after its sixth pass by
setting.

Detailed route
--------------

.. code-block:: text

   pass   violations   time of the pass   peak memory
   0      24,680       32 min 28 s        26.0 GB
   1       4,600       49 min 51 s        29.5 GB
   2       3,381       37 min 44 s        30.0 GB
   3       1,050       50 min 16 s        30.0 GB
   4         729       34 min 49 s        30.0 GB
   5         699       37 min 2 s         30.0 GB
   Elapsed time: 4:03:53   Peak memory: 31423512KB
   [INFO ANT-0002] Found 0 net violations.

Run ``top_16`` (BUFx24 tree, old grid) went 23,742 / 4,384 / 3,624 /
1,096 / 859 / 725. The new tree changed the count by a few percent at each
pass, and not where the markers stand:

.. code-block:: text

   699 violations
     east strip                            654   M3 217, M4 158, M5 99, M2 65
     west column, over a lane               21   M6 19, M4 1, M5 1
     east column, over a lane               16   M6 10, M5 4, M4 2
     central strip                           6   M6 4, M4 2
     west strip                              2   M6 2
   densest 20 um bin: x 660, y 100 um with 653

What fills the densest bin
--------------------------

The bin was listed on the global route database by a probe script (cell
centres within the bin, taps and fill left out):

.. code-block:: text

   bin x 660-680, y 100-120 um: 938 cells, 210.1 um2 of cell area in 400 um2
     SDFHx1 281   BUFx12f 157   OAI22x1 132   BUFx4f 51   ICGx1 41   INVx1 36   OA21x2 35   ...

In run ``top_16`` the same bin held 931 cells, 143 of them BUFx24. The
tree buffers are smaller now, but as many, and so are their pins. Of the
157 BUFx12f, one stands at the input of each gated clock net of the 41
clock gates in the bin (``_47956__split1_gclk`` and its neighbours) and
most of the rest one level below. These gates are copies made by the
clock gate split (``flow/common/clock_gate_split.tcl``), each placed at the
centre of its 32 flops. The collect block's slot registers of different
gates lie interleaved, so the centres of many groups fall in the same few
microns, and each gate brings its own tree root beside it. The cause
therefore lies in where the split puts the gates and their first tree
buffers, not in the buffer size. Spreading the gate copies, or padding
them and their tree buffers, is the next change to try; neither has been
run.

Changes for the next top build
------------------------------

Not run in the flow yet (commit ``03f73c4``): logic cells that the global
placer leaves inside the channel keep-outs are moved out after global
placement and again after the tree's repair
(``flow/dcc_top/channel_clear.tcl``). On a copy of this run's global
placement it moved 19 cells (the lanes' reset bypass gates), legalization
displaced none by more than 2.6 um, and ``scripts/check_floorplan.py``
passed the channels, which fail on this run's placed, tree and global route
databases (15, 18 and 18 cells).
