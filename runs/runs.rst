Runs
====

Every run that decided something, in order. Figures are at the slow corner in
``func`` with the stage's own parasitic estimate (placement parasitics before
the tree, ideal clocks before the tree), in ps. Areas are cells and macros.
No run has reached routing yet, so overflow and router DRC counts are not
measured. The records give the paths and the fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 1
     - First synthesis and floorplan
     - placement, no grid, no repair
     - -3942.6
     - -171,880
     - -4.7
     - not run
     - not run
     - 87,223
   * - 2a
     - Placement of the always-on paths
     - placement, no repair
     - -1350.6
     - -28,347
     - -4.2
     - not run
     - not run
     - 87,365
   * - 2b
     - Placement of the always-on paths
     - placement, setup repair
     - -200.8
     - -702
     - n/a
     - not run
     - not run
     - 87,330
   * - 2c
     - Placement of the always-on paths
     - placement with grid and east region
     - -28.1
     - -96
     - +11.5
     - not run
     - not run
     - 87,338
   * - 3a
     - Placement closure of the final RTL
     - placement, pins not seen at first
     - -94.0
     - -23,000
     - -3.0
     - not run
     - not run
     - 
   * - 3b
     - Placement closure of the final RTL
     - placement, pins seen
     - -71.9
     - -7,280
     - -5.1
     - not run
     - not run
     - 
   * - 3c
     - Placement closure of the final RTL
     - placement, buffer and packer held
     - -947.0
     - -52,828
     - -3.2
     - not run
     - not run
     - 
   * - 3d
     - Placement closure of the final RTL
     - placement, input buffer held
     - +9.6
     - 0
     - -4.3
     - not run
     - not run
     - 87,555
   * - 3e
     - Placement closure of the final RTL
     - placement, scan_in budget in func
     - -25.4
     - -135
     - -3.9
     - not run
     - not run
     - 87,555
   * - 4a
     - Clock-tree trials
     - clock tree, macros on the tree
     - -259.7
     - -6,995
     - +14.9
     - not run
     - not run
     - 
   * - 4b
     - Clock-tree trials
     - clock tree, macros hung early, far buffers
     - -467.6
     - -7,497
     - +2.0
     - not run
     - not run
     - 
   * - 3f
     - Placement closure of the final RTL
     - placement, ``make ci`` at commit a3702ac
     - -15.5
     - -46
     - -3.9
     - not run
     - not run
     - 87,533
