# ============================================================================
# geometry.tcl : places of the engines and banks in the top
# ============================================================================
# Sourced by the pin and macro scripts, which run in separate steps, so that
# both derive the same places from the core, the rows and the two masters.

set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set core       [$block getCoreArea]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set engine_master [$db findMaster bse_engine]
set bank_master   [$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set engine_width  [$engine_master getWidth]
set engine_height [$engine_master getHeight]
set bank_width    [$bank_master getWidth]
set bank_height   [$bank_master getHeight]

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
# The channel between engines is rounded down to whole sites (39.84 um),
# because the channels may be 40 um at most. The keep-out around every macro
# is a whole number of sites too. The pixel strip is 20 rows (75.60 um) below
# the engines. At 18 rows its horizontal wires filled the strip's whole
# width to within a track of global routing's capacity, with the band regions
# at 71 to 81%, while the logic band used about 60% of its own.
set engines    4
set keepout    [expr {2 * $dbu}]
set channel    [expr {int(floor(40.0 * $dbu / $site_width)) * $site_width}]
set bank_gap   [expr {40 * $dbu}]
set strip_rows 20

# ----------------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------------
# One row along the south edge, centred across the die on the site grid, all
# in the same orientation.
set span     [expr {$engines * $engine_width + ($engines - 1) * $channel}]
set engine_pitch [expr {$engine_width + $channel}]
set engine_west  [expr {(([$die dx] - $span) / 2 / $site_width) * $site_width}]
set engine_south [expr {[$core yMin] + $strip_rows * $row_height}]
set engine_north [expr {$engine_south + $engine_height}]
set engine_xs {}
for {set b 0} {$b < $engines} {incr b} {
  lappend engine_xs [expr {$engine_west + $b * $engine_pitch}]
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Each bank stands above its engine, centred on it, with its pins facing
# down, on the highest row that keeps the keep-out inside the core.
set bank_south [expr {[$core yMin] + (([$core yMax] - $keepout - $bank_height - [$core yMin]) / $row_height) * $row_height}]
set bank_xs {}
foreach x $engine_xs {
  lappend bank_xs [expr {$x + (($engine_width - $bank_width) / 2 / $site_width) * $site_width}]
}

# Logic band between the engines' and the banks' keep-outs, and the bank
# channels under it
set band_south    [expr {$engine_north + $keepout}]
set channel_north [expr {$bank_south - $keepout}]
set band_north    [expr {$channel_north - $bank_gap}]
