# M7 STRAPS
# M7 straps run over the whole die and land on the partitions' M6 pins. The
# partitions' grid has no straps of its own: with M7 straps there, each
# partition and its straps formed an island that the core grid's straps did
# not reach. The via arrays between M6 and M7 need a cut pitch of 78 nm, since
# the default 34 nm spacing breaks the V6 rule.
set strap_pitch 10.8
set strap_offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# STRAPS OVER BLOCK MIDDLES
# The static drop analysis takes a block's whole current at the middle of
# each of its M6 pin straps, so the drop at a block is that of the M6 run
# from there to the nearest M7 via. Over the slices the runs were 4.0 and
# 6.8 um long and gave 14 mV. A block whose middle lies more than 1 um from
# the middle of a strap pair gets a pair of its own around it, moved out to
# 1.6 um from the regular pair where it would come closer, which keeps the
# 0.256 um spacing between the straps.
set top_block [ord::get_db_block]
set top_dbu [$top_block getDbUnitsPerMicron]
set core_left [expr {[[$top_block getCoreArea] xMin] / double($top_dbu)}]
set middles {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend middles [expr {round(([$box xMin] + [$box xMax]) / 2.0) / double($top_dbu)}]
  }
}
foreach middle [lsort -real -unique $middles] {
  set pair [expr {$core_left + $strap_offset + 0.4}]   ;# the offset places VSS, VDD lies 0.8 um east
  set pair [expr {$pair + round(($middle - $pair) / $strap_pitch) * $strap_pitch}]
  set away [expr {$middle - $pair}]
  if {abs($away) < 1.0} {
    continue
  }
  if {abs($away) < 1.6} {
    set middle [expr {$pair + ($away > 0 ? 1.6 : -1.6)}]
  }
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $strap_pitch \
    -offset [expr {round(($middle - 0.4 - $core_left) * 1000) / 1000.0}] -number_of_straps 1
}

# BLOCK PINS
define_pdn_grid -macro -name blocks -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch {0.078 0.078}
