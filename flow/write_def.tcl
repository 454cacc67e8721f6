# Layout as DEF

read_db $::env(DEF_SOURCE)
write_def $::env(DEF_FILE)
puts "def: [file tail $::env(DEF_SOURCE)] written to $::env(DEF_FILE)"
