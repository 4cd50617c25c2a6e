# Database of the changed layout

source flow/settings.tcl

set out $::env(ECO_BUILD)
read_physical
read_def $out/routed.def
write_db $out/eco.odb
puts "eco_finish: wrote $out/eco.odb from $out/routed.def"
