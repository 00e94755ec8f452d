# DEF from a saved database

read_db $::env(DB)
write_def $::env(DEF)
puts "def: [file tail $::env(DEF)] written from [file tail $::env(DB)]"
