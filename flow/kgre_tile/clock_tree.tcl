# Tile clock tree settings

source [file join [file dirname [info script]] .. pre_cts.tcl]

# Aim the leaves at the sign-off's clock slew
# A register's clock pin takes nearly the same energy at any slew the tree can
# give (SDFHx1 at TT: 0.501 pJ at 20 ps, 0.499 pJ at 80 ps), so slower leaves
# cost the registers nothing and need fewer and smaller buffers. The limit is
# the sign-off's 60 ps at TT; the tree builder aims its leaves below it at SS.
set_max_transition 60 -clock_path [all_clocks]
