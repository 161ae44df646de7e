yosys -import

set top $::env(TOP)
set out $::env(LEVEL_DIR)
set lib_slow $::env(LIB_SS)
file mkdir $out/reports

# CELL AND MACRO VIEWS
read_liberty -lib $lib_slow
foreach lib [split [string trim $::env(MACRO_LIBS)]] {
    read_liberty -lib $lib
}

# ELABORATION
set slang_args [list --top $top --no-implicit-memories]
foreach module [split [string trim $::env(BLACKBOXES)]] {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[split [string trim $::env(RTL_FILES)]]
hierarchy -check -top $top

# Name each register in its own module before flattening, so that a synchronizer stage keeps
# its own name and does not take the name of the net that it drives in the parent.
yosys rename -wire -suffix _reg */t:*dff*

# GENERIC SYNTHESIS
synth -top $top -flatten -run :fine
opt -full
synth -top $top -run fine:check
opt_clean -purge

# Name every flop after the register bit it holds, so that equivalence and scan lists can find it.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# DONT-USE LIST
set dont_use {
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*
    sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__dl*
    sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einv* sky130_fd_sc_hd__mux2i_*
    sky130_fd_sc_hd__fa_* sky130_fd_sc_hd__fah* sky130_fd_sc_hd__ha_*
    sky130_fd_sc_hd__*_0 sky130_fd_sc_hd__*_16
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# TECHNOLOGY MAPPING
dfflibmap -liberty $lib_slow {*}$dont_use_args
opt -purge

# Map for delay at the slow corner. abc gets one flat module and runs as a single process.
abc -D 12475 -liberty $lib_slow {*}$dont_use_args
opt_clean -purge

# CLEAN-UP
setundef -zero
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge
check -assert

# BLACK BOXES
# A hardened block is instantiated by its ports alone. The frontend copies the block's
# parameters onto each instance, which the timing tools cannot read, so they are removed.
foreach module [split [string trim $::env(BLACKBOXES)]] {
    set dump_name [file join $out reports blackbox_$module.txt]
    tee -q -o $dump_name dump t:$module
    set stream [open $dump_name]
    set text [read $stream]
    close $stream
    set names {}
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
        lappend names $name
    }
    foreach name [lsort -unique $names] {
        yosys setparam -unset $name t:$module
    }
}

# SYNCHRONIZER STAGES
# Flops from the synchronizer modules stay off the scan chains. Flattening loses the module, so
# they are found by their source file, which holds that one module.
yosys select -write $out/1_synth.sync \
    a:src=*/am_sync.sv:* a:src=*/am_reset_sync.sv:* %u t:sky130_fd_sc_hd__df* %i

# REPORTS
tee -q -o $out/reports/synth_stat.txt stat -liberty $lib_slow

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
