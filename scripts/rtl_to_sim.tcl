yosys -import

# Icarus can't read every SystemVerilog form in the RTL (named struct
# patterns), so yosys elaborates it and writes plain Verilog for the checks.
# Nothing is optimised, hierarchy is kept for the benches that look inside,
# and initial values are dropped so that every register starts at X.
set top $::env(TOP)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# KIT CELLS AND MACROS
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_*.lib*] {
  if {![string match *SRAM* $lib]} {
    read_liberty -lib -overwrite $lib
  }
}
read_liberty -lib $platform/lib/NLDM/fakeram_256x128.lib
read_liberty -lib $platform/lib/NLDM/fakeram7_256x32.lib

# RTL
read_slang -D SYNTHESIS --keep-hierarchy --top $top {*}$::env(FILES)
hierarchy -check -top $top
yosys proc
chformal -remove
setattr -unset init
opt_clean
memory_collect

write_verilog -noattr $out
