yosys -import

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# cell and macro views: the lvt cells that synthesis maps to, and the rvt
# clock gate and the sram that the wrappers instantiate
set lvt_libs [list \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz]
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set views [concat $lvt_libs [list $seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $lib_dir/fakeram_256x64.lib]]
foreach lib $views {
  read_liberty -lib $lib
}

# rtl
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $::env(DESIGN)]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# small arrays (the interpolator's bank_q and the window banks' sideband
# stages) become word registers named as in the rtl before the memory passes
# inside synth run: those would fold a registered read index into the read
# ports, merge the folded address flops across components, and join an
# array's words into one register, so that the netlist's registers no longer
# follow the rtl's names and each component could read another's flops
yosys proc
memory_collect
memory_map

# the named modules stay blocks of their own, so that synthesis does not
# merge their equal registers with others far away
foreach module $::env(KEEP_MODULES) {
  # the reader names each instance's copy of a module MODULE$PATH
  select -assert-any $module "$module\$*"
  setattr -mod -set keep_hierarchy 1 $module "$module\$*"
}
synth -top $::env(DESIGN) -flatten -noabc
opt -purge


# registers keep their rtl names
yosys rename -wire t:*DFF*

# flops: DFFHQNx1, which has a scan twin (SDFHx1)
dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero

# logic in lvt at the slow corner, mapped for delay
set liberty_args {}
foreach lib $lvt_libs {
  lappend liberty_args -liberty $lib
}
set delay $::env(ABC_DELAY)
set script $::env(BUILD_DIR)/abc.script
set handle [open $script w]
puts $handle "strash\ndch\nmap -B 0.9 -D $delay\ntopo\nstime -c\nbuffer -c\nupsize -c -D $delay\ndnsize -c -D $delay\nstime -p"
close $handle
set constraints $::env(BUILD_DIR)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.9"
close $handle
abc -script $script -constr $constraints {*}$liberty_args {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# reports and netlist
tee -o $::env(BUILD_DIR)/reports/synth_check.txt check -assert -mapped
set stat_args {}
foreach lib $views {
  lappend stat_args -liberty $lib
}
tee -o $::env(BUILD_DIR)/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $::env(BUILD_DIR)/1_synth.v

# a hardened block is instantiated at its defaults, which its own netlist
# holds, and the placer's netlist reader takes no parameters, so the
# parameter lists of its instances are dropped
set handle [open $::env(BUILD_DIR)/1_synth.v]
set netlist [read $handle]
close $handle
foreach module $::env(BLACKBOXES) {
  regsub -all "(\n *$module) #\\(\n(?: +\\.\[^\n\]*\n)+ *\\)" $netlist {\1} netlist
  if {[string first "$module #(" $netlist] >= 0} {
    error "parameters of $module instances remain in the netlist"
  }
}
set handle [open $::env(BUILD_DIR)/1_synth.v w]
puts -nonewline $handle $netlist
close $handle
