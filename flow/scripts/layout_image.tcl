# Picture of a stage's layout, rendered by KLayout from a DEF of the database
read_db $::env(STAGE_INPUT)
set def [file rootname $::env(IMAGE_FILE)].def
write_def $def

set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
set ::env(IMAGE_LEFS) [join $lefs]
set ::env(IMAGE_DEF) $def
set ::env(QT_QPA_PLATFORM) offscreen
exec klayout -z -nc -rx -r flow/scripts/layout_image.py >@ stdout 2>@ stderr
file delete $def
