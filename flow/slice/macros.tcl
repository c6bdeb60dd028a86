set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]

# srams by role
# Names are read as the database spells them, with escaped brackets.
set fault_map {}
set buffer {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_fault_map\.u_(mask|field)\.} $name -> word]} {
    dict set fault_map $word $inst
  } elseif {[regexp {^u_buffer\.gen_bank\\?\[(\d)\\?\]\.gen_sram\\?\[(\d)\\?\]\.} $name -> bank group]} {
    dict set buffer $bank,$group $inst
  } else {
    error "macros: [$inst getName] has no place in the floorplan"
  }
}
if {[dict size $fault_map] != 2 || [dict size $buffer] != 8} {
  error "macros: expected 2 fault-map and 8 buffer SRAMs"
}

# A macro's lower edge sits on a multiple of 2.16 um, where row edges (from a core 1.08 um up)
# and M4 tracks meet, so its M4 pins lie on tracks. Its west edge sits on the site grid.
proc place_sram {inst x y orient} {
  upvar core_west west dbu dbu
  set site 0.054
  set x [expr {$west + $site * round(($x - $west) / $site)}]
  set y [expr {2.16 * round($y / 2.16)}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set sram_width 16.72
set sram_height 42.0
set lower_row [expr {$core_south + 1.08}]
set upper_row [expr {$core_south + 57.24}]

# columns from the spine edge
# The fault map faces east toward the lookup logic. Each buffer column pair faces a shared
# channel, where the staging register writes both banks of a pixel group and the read data is
# merged. Groups 0 and 1 (columns 0 to 31) take the lower row, as the pixel pins do.
set input_channel 12.0
set lookup_channel 24.0
set buffer_channel 12.0
set pair_gap 10.0

set x [expr {$core_west + $input_channel}]
place_sram [dict get $fault_map mask] $x $lower_row MY
place_sram [dict get $fault_map field] $x $upper_row MY
set x [expr {$x + $sram_width + $lookup_channel}]

foreach {lower upper} {0 2 1 3} {
  place_sram [dict get $buffer 0,$lower] $x $lower_row MY
  place_sram [dict get $buffer 0,$upper] $x $upper_row MY
  set channel_west [expr {$x + $sram_width}]
  set x [expr {$channel_west + $buffer_channel}]
  place_sram [dict get $buffer 1,$lower] $x $lower_row R0
  place_sram [dict get $buffer 1,$upper] $x $upper_row R0
  set x [expr {$x + $sram_width + $pair_gap}]
}

# pin escape lanes
# Soft blockages keep logic off the first 2 um beyond each pin edge, past the halo, so that the
# 141 M4 pins of each SRAM can reach the lower layers. Buffers may still go there.
set lane 2.16
set halo $::env(MACRO_ROWS_HALO_X)
foreach inst [dict values [dict merge $fault_map $buffer]] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set lane_west [expr {[$box xMax] + round($halo * $dbu)}]
  } else {
    set lane_west [expr {[$box xMin] - round(($halo + $lane) * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $lane_west [$box yMin] \
    [expr {$lane_west + round($lane * $dbu)}] [$box yMax]]
  $blockage setSoft
}
