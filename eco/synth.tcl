# Count ceiling patch synthesis

yosys -import
set libraries $::env(ECO_LIBS)
set dont_use $::env(ECO_DONT_USE)

# Read the patch logic and the cells
read_verilog -sv [file join [file dirname [info script]] tnr_eco_count_max.sv]
foreach library $libraries {
  read_liberty -lib $library
}
hierarchy -check

# Map each module alone, at the block's clock, with the flow's cell limits
synth -run begin:fine
synth -run fine:check
set abc_args {}
foreach library $libraries {
  lappend abc_args -liberty $library
}
foreach pattern $dont_use {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args -D 909
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge
check -assert
stat
write_json $::env(ECO_OUT)
