--- a/flow/floorplan.tcl
+++ b/flow/floorplan.tcl
@@ -32,11 +32,9 @@
     set cell_area [expr {$cell_area + $area}]
 }
 
-# Die of 2:1, long edge south, sized so that cells and macros fill the core to the starting utilization
-set core_target [expr {($cell_area + $macro_area) / $utilization}]
+# Die of release 1.0, which the SoC's floorplan holds: 2:1, long edge south, 312.120 x 156.060 um
 set m $core_margin
-set die_height [expr {(6 * $m + sqrt(36 * $m * $m - 8 * (4 * $m * $m - $core_target))) / 4}]
-set die_height [snap_up $die_height 0.54]
+set die_height 156.06
 set die_width [expr {2 * $die_height}]
 initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
     -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]] -site asap7sc7p5t
