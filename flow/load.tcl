set platform /opt/orfs/flow/platforms/asap7
set_thread_count $::env(NUM_CORES)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach lef [split $::env(EXTRA_LEFS)] {
  read_lef $lef
}

# timing views at the corners that CORNERS names (SS and FF by default, so
# that repair sees setup at the slow one and hold at the fast one; a view of
# the block is written with one corner alone). The first library read sets the
# units (ps, fF). The kit's libraries hold timing groups on output pins, which
# the reader would report at every cell.
suppress_message STA 1212
set corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : "SS FF"}]
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT SLVT RVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # the sram has a typical view only, which serves every corner
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  foreach lib [split $::env(EXTRA_LIBS)] {
    read_liberty -corner $corner [string map [list CORNER $corner] $lib]
  }
}

# a stage's database with its constraints, the cells that repair must not
# pick, wire parasitics and routing layers. Once the tree is built the SDC
# propagates the clocks and counts port budgets from the registers' mean
# clock arrival.
proc load_design {database sdc {tree_built 0}} {
  read_db $::env(BUILD_DIR)/$database
  set ::clock_tree_built $tree_built
  set ::current_sdc $sdc
  set ::scan_controls_free 0
  read_sdc $sdc
  foreach pattern $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells */$pattern]
  }
  source $::platform/setRC.tcl
  set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)
}

# the flow leaves the scan controls free, so that repair buffers their nets.
# The shift mode times scan_en from an input delay of 0 to half the shift
# period, and the flow's constraints have only the functional period, so
# scan_en gets its earliest arrival alone here, on each clock: its tree then
# gets hold repair, and its setup, against ten times the functional period
# in shift, is left to sign-off. The functional mode holds scan_en, and
# both modes scan_mode, by case analysis.
proc free_scan_controls {} {
  set ::scan_controls_free 1
  foreach port {scan_en scan_mode} {
    if {[llength [get_ports -quiet $port]]} {
      unset_case_analysis [get_ports $port]
    }
  }
  if {[llength [get_ports -quiet scan_en]]} {
    foreach clock {clk apb_clk} {
      if {[llength [get_clocks -quiet $clock]]} {
        set_input_delay {*}[at_mean_arrival $clock] -min 0 -add_delay [get_ports scan_en]
      }
    }
  }
}

# The port budgets count from a reference register, the one nearest the
# registers' mean clock arrival, which the SDC's at_mean_arrival picks when
# the SDC is read. Read before any parasitics stand (as load_design reads
# it), that pick rests on clock nets without wires: on O2's routed engine it
# was a register that the extraction clocks later than the mean, and the
# budgets then read hold at the input ports about 7 ps kinder than
# sign-off, which reads the SDC on its own extraction (runs/port_timing.rst).
# So each stage that times, once its parasitics stand (an estimate or a SPEF
# read at each corner), reads the SDC again with this, the scan controls
# freed again where the stage had freed them, and then has its parasitics
# set again with RELOAD (a script: the SDC's set_load, read after a SPEF, is
# timed wrongly until the SPEF is read again). Before the tree the budgets
# have no reference pin, and nothing is read.
proc retime_ports {reload} {
  if {!$::clock_tree_built} {
    return
  }
  array unset ::clock_arrival::chosen
  read_sdc $::current_sdc
  if {$::scan_controls_free} {
    free_scan_controls
  }
  uplevel #0 $reload
  foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "ports: budgets of [lindex [split $key ,] 0] count from [get_full_name $pin]"
  }
}

# the SPEF of a routed database read at each corner
proc read_spef_corners {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
