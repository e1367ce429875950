# DEF of a layout checkpoint (CHECKPOINT, an .odb) into DEF

set checkpoint $::env(CHECKPOINT)
set def $::env(DEF)

read_db $checkpoint
file mkdir [file dirname $def]
write_def $def
puts "def: $def from $checkpoint"
