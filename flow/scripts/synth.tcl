yosys -import

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source flow/$level/settings.tcl
file mkdir $build_dir/reports

# Slow-corner libraries
set cell_libs {}
foreach vt $synth_vts {
  lappend cell_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
set seq_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $synth_vts 0]_SS_nldm_2*.lib] 0]

foreach lib $cell_libs {
  read_liberty -lib $lib
}
foreach macro [concat $macro_masters $synth_partition_macros] {
  read_liberty -lib $lib_dir/$macro.lib
}

# Cells kept out of mapping. Scan twins, gates and latches are placed by the
# flow itself, and plain flops without a scan twin would stop the scan swap.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*
  DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read the design
set slang_args [list -D SYNTHESIS --keep-hierarchy --no-implicit-memories --ignore-assertions --top $top_module]
foreach {name value} $synth_parameters {
  lappend slang_args -G $name=$value
}
foreach module [concat umb_clock_gate $synth_blackboxes] {
  lappend slang_args --blackboxed-module $module
}

# Arrays that a read with implicit memories takes as memories, where the
# level asks for their names. The RTL match names their bits
# NAME[index][bit], while the read below gives NAME[bit] with element 0 in
# the top word. Only a declared size ([N]) tells which way an array runs, so
# an array declared with a range stops synthesis here.
set memories {}
if {[info exists synth_memory_names] && $synth_memory_names} {
  design -save libraries
  read_slang {*}[lsearch -all -inline -not -exact $slang_args --no-implicit-memories] {*}$::env(RTL_FILES)
  hierarchy -top $top_module
  flatten
  set source {}
  foreach line [split [tee -q -s result.string dump m:*] \n] {
    regexp {^\s*attribute \\src "([^"]+)"} $line -> source
    if {![regexp {^\s*memory\M.*\s\\(\S+)$} $line -> name]} {
      continue
    }
    set width 1
    set offset 0
    regexp {\swidth (\d+)} $line -> width
    regexp {\ssize (\d+)} $line -> size
    regexp {\soffset (-?\d+)} $line -> offset
    if {![regexp {^([^|:]+):(\d+)\.(\d+)} $source -> file row column]} {
      error "$name: no source line to read its declaration from"
    }
    set handle [open $file]
    set text [lindex [split [read $handle] \n] [expr {$row - 1}]]
    close $handle
    if {![regexp {^\w+\s*\[[^]:]+\]\s*[;,=)]} [string range $text [expr {$column - 1}] end]]} {
      error "$name: declared at $file:$row with other than one size dimension"
    }
    lappend memories [list $name $width $size $offset]
    set source {}
  }
  design -load libraries
  log "[llength $memories] arrays named as memories"
}

read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

# The clock gate wrapper becomes the kit's integrated clock gate, with its
# test enable on SE, so that no latch of our own reaches the netlist.
set icg_wrapper $build_dir/umb_clock_gate_icg.v
set handle [open $icg_wrapper w]
puts $handle "module umb_clock_gate (input clk, input enable, input test_enable, output gated_clk);"
puts $handle "  ICGx1_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));"
puts $handle "endmodule"
close $handle
read_verilog -overwrite $icg_wrapper

hierarchy -check -top $top_module

# Modules that the level keeps whole through logic mapping, so that their
# cells are not merged with the logic around them. They are flattened once
# the logic is mapped. Each name must match a module.
set kept_modules {}
if {[info exists synth_keep_modules]} {
  foreach module $synth_keep_modules {
    set patterns [list $module "${module}\$*"]
    set listed [split [tee -q -s result.string select -list-mod {*}$patterns] \n]
    set matches [lsearch -all -inline -not -regexp $listed {^(Warning|\s*$)}]
    if {![llength $matches]} {
      error "synth_keep_modules: no module $module"
    }
    setattr -mod -set keep_hierarchy 1 {*}$patterns
    lappend kept_modules {*}$matches
  }
  log "[llength $kept_modules] modules kept through mapping: $kept_modules"
}

set recode_fsm [expr {![info exists synth_recode_fsm] || $synth_recode_fsm}]
if {[info exists synth_keep_dont_care] && $synth_keep_dont_care} {
  # The steps of synth (Yosys 0.69) with -keepdc wherever a pass takes it.
  # A flop that the RTL never resets starts at any value, and without the
  # option Yosys replaces one that is only loaded with a constant by that
  # constant and merges one that is loaded like another into it. Both
  # differ from the RTL until the first load.
  yosys proc
  check
  flatten
  opt_expr -keepdc
  opt_clean
  check
  opt -nodffe -nosdff -keepdc
  if {$recode_fsm} {
    fsm
  }
  opt -keepdc
  wreduce -keepdc
  peepopt
  opt_clean
  alumacc
  share
  opt -keepdc
  memory -nomap
  opt_clean
  opt -fast -full -keepdc
  memory_map
  opt -full -keepdc
  techmap -map +/techmap.v -map +/choices/kogge-stone.v
  opt -fast -keepdc
  hierarchy -check
  check
} else {
  set synth_args {}
  if {!$recode_fsm} {
    lappend synth_args -nofsm
  }
  synth -top $top_module -flatten -noabc -extra-map +/choices/kogge-stone.v {*}$synth_args
}

# Readable register names
opt_clean -purge
splitnets

# Array bits by index and bit. The renames go through a temporary name,
# because a one-bit array's new names are its old ones in reverse order.
if {[llength $memories]} {
  yosys cd $top_module
  set wires [dict create]
  foreach wire [tee -q -s result.string select -list w:*] {
    dict set wires [string range $wire [string length $top_module/] end] 1
  }
  set renames {}
  foreach memory $memories {
    lassign $memory name width size offset
    for {set bit 0} {$bit < $width * $size} {incr bit} {
      if {![dict exists $wires $name\[$bit\]]} {
        continue
      }
      set index [expr {$offset + $size - 1 - $bit / $width}]
      if {$width == 1} {
        lappend renames $name\[$bit\] $name\[$index\]
      } else {
        lappend renames $name\[$bit\] $name\[$index\]\[[expr {$bit % $width}]\]
      }
    }
  }
  if {![llength $renames]} {
    error "no bit of the [llength $memories] arrays is left to rename"
  }
  foreach {old new} $renames {
    yosys rename $old $old.array_bit
  }
  foreach {old new} $renames {
    yosys rename $old.array_bit $new
  }
  yosys cd ..
  log "[expr {[llength $renames] / 2}] array bits renamed"
}

yosys rename -wire -suffix _reg t:*DFF*

# Clock gates on wide enabled registers, where the level sets a width
# Each new gate is named after the first register behind it and takes the
# scan enable on SE, as the RTL's own gates do, so that shift clocks every
# flop behind it. Flops with a reset over the enable are left alone.
if {[info exists synth_clock_gate_min_width]} {
  set icg_cell ICGx1_ASAP7_75t_[string map {VT {}} [lindex $synth_vts 0]]
  # Registers that the level names keep their hold select, where its enable
  # is too late for a gate's early clock: their enables become muxes ahead
  # of the pass, which only takes whole modules. Each pattern must name a
  # register.
  if {[info exists synth_clock_gate_exclude]} {
    foreach pattern $synth_clock_gate_exclude {
      select -assert-min 1 c:$pattern {t:$_*DFF*} %i
      dffunmap -ce-only c:$pattern
    }
  }
  clockgate -pos $icg_cell ENA:CLK:GCLK -min_net_size $synth_clock_gate_min_width

  yosys cd $top_module
  set index 0
  foreach gate [tee -q -s result.string select -list {n:$auto$clockgate*} t:$icg_cell %i] {
    set gate [lindex [split $gate /] end]
    set flops [tee -q -s result.string select -list c:$gate %x:+\[GCLK\] %co:+\[C\] {t:$_*DFF*} %i]
    set first [lindex [lsort -dictionary [lmap flop $flops {lindex [split $flop /] end}]] 0]
    if {[regexp {^(\S+)_reg$} $first -> register]} {
      set name ${register}_clock_gate
    } else {
      set name clock_gate_$index
    }
    yosys rename $gate $name
    connect -port $name SE $scan_enable_port
    incr index
  }
  yosys cd ..
  log "$index clock gates added"
}

# Flops, then logic
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[string map {VT {}} [lindex $synth_vts 0]]"
puts $handle "set_load 3.9"
close $handle

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -D $synth_delay_ps {*}$liberty_args {*}$dont_use_args -constr $constraints
if {[llength $kept_modules]} {
  setattr -mod -unset keep_hierarchy
  flatten
  opt_clean -purge
  foreach module $synth_keep_modules {
    select -assert-none t:$module "t:${module}\$*"
  }
}

setundef -zero

# A partition is instantiated with its own defaults, so the netlist gives it
# no parameters, which the timer's reader would refuse
foreach module $synth_blackboxes {
  set cells [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports and netlist
tee -o $build_dir/reports/synth_check.txt check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args -liberty $seq_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
