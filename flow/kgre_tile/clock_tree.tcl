# Tile clock tree settings

source [file join [file dirname [info script]] .. pre_cts.tcl]

# Aim the leaves at the sign-off's clock slew
# A register's clock pin takes nearly the same energy at any slew the tree can
# give (SDFHx1 at TT: 0.501 pJ at 20 ps, 0.499 pJ at 80 ps), so slower leaves
# cost the registers nothing and need fewer and smaller buffers. The limit is
# the sign-off's 60 ps at TT; the tree builder aims its leaves below it at SS.
set_max_transition 60 -clock_path [all_clocks]

# Drive the clock port into one root buffer beside its pin
# The tile's own power leaves out the net that its clock port drives, and the
# top pays for that net, so the port sees one buffer's input a few microns
# away. The tree builder keeps the root as it stands and grows below it.
source [file join [file dirname [info script]] .. clock_cells.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm core_clk]
set clock_net [$port getNet]
set loads [$clock_net getITerms]
set pin_box [$port getBBox]
set root [place_buffer $block clock_root BUFx12f_ASAP7_75t_L \
  [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}] [expr {double([$pin_box yMax]) / $dbu}]]
drive $block $root clock_root_tree $loads
[input_of $root] connect $clock_net
detailed_placement
$root setPlacementStatus FIRM
set_dont_touch [get_cells clock_root]
set_dont_touch [get_nets core_clk]
puts "clock root: [llength $loads] loads behind clock_root"
