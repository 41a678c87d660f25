source $::env(PROJECT_DIR)/eco/eco_stage.tcl

# CONNECTION POINTS
# Every new gate hangs on a D net of a named register, a register's output or an input port. The
# profile register is the one register of the resynthesized bsp_regs that the base lacks (Yosys
# names it after the output bypass_align), and it takes the clock leaf, scan_en leaf and chain
# place after the control register.
set busy_register x_busy
set code_register x_code
set step_register x_step
set range_register u_decoder/range_q
set bypass_code 2
set profile_neighbour u_regs/control_q
set read_registers {u_regs/cfg_rdata[0] u_regs/cfg_rdata[1]}
set ready_register u_regs/cfg_arready

# Either reset clears the profile register. The core reset enters bsp_regs as a module input, which
# the flat database carries on the net of the last reset synchronizer stage.
set module_inputs [dict create core_rst_n {core_reset_q[3]}]

proc gate {name master pins} {
  set inst [add_instance $name $master]
  dict for {pin net} $pins {
    attach $inst $pin $net
  }
  return $inst
}

if {$step eq "edit"} {
  global_route -start_incremental

  # PROFILE REGISTER
  set neighbour [register_flop $profile_neighbour]
  set scope [string range $profile_neighbour 0 [string first / $profile_neighbour]]
  set names [new_registers [string trimright $scope /]]
  if {[llength $names] != 1} {
    utl::error FLW 131 "the resynthesis adds [llength $names] registers to $scope, one expected: $names"
  }
  set profile [add_instance $scope[lindex $names 0] SDFHx1_ASAP7_75t_L]
  set registers($scope[lindex [split [lindex $names 0] $] 0]) $profile
  hang_on_leaves $profile $neighbour
  stitch_after $neighbour [list $profile]
  set profile_n [net_of $profile QN]

  # PROFILE NEXT STATE
  # The logic in front of the register is copied from the resynthesis, gate by gate back to registers
  # and input ports, which map onto the database's flops (QN to QN) and port signals.
  lassign [synthesis_module [string trimright $scope /]] cells inputs aliases
  set drivers {}
  dict for {name cell} $cells {
    lassign $cell master connections
    dict for {pin net} $connections {
      set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
      if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} {
        dict set drivers $net [list $name $pin]
      }
    }
  }
  set copied [dict create]
  set copies 0
  proc copy_net {net} {
    global cells inputs aliases drivers copied copies scope module_inputs
    while {[dict exists $aliases $net]} {
      set net [dict get $aliases $net]
    }
    if {[dict exists $copied $net]} {
      return [dict get $copied $net]
    }
    if {[dict exists $drivers $net]} {
      lassign [dict get $drivers $net] name pin
      lassign [dict get $cells $name] master connections
      if {[[[ord::get_db] findMaster $master] isSequential]} {
        set result [net_of [register_flop $scope[lindex [split $name $] 0]] $pin]
      } else {
        set gate [add_instance ${scope}eco1_profile_[incr copies] $master]
        set result [add_net ${scope}profile_logic_$copies]
        attach $gate $pin $result
        dict set copied $net $result
        dict for {input source} $connections {
          if {$input ne $pin} {
            attach $gate $input [copy_net $source]
          }
        }
      }
    } elseif {[dict exists $inputs $net] && [$::block findBTerm $net] ne "NULL"} {
      set result [port_signal $net]
    } elseif {[dict exists $inputs $net] && [dict exists $module_inputs $net]} {
      set result [$::block findNet [escaped [dict get $module_inputs $net]]]
      if {$result eq "NULL"} {
        utl::error FLW 134 "net [dict get $module_inputs $net] for the input $net of $scope not found"
      }
    } else {
      utl::error FLW 132 "the resynthesized net $net of $scope is neither a cell output nor an input port"
    }
    dict set copied $net $result
    return $result
  }
  lassign [dict get $cells [lindex $names 0]] master connections
  attach $profile D [copy_net [dict get $connections D]]
  utl::info FLW 133 "[lindex $names 0]: $copies gates copied from the resynthesis"

  # READ DATA
  # Bit 0 reads PROFILE[0] at word address 2 and no longer the ID's 1 at address 0, and bit 1 reads
  # the ID's new 1 there. A read is taken when cfg_arvalid meets the ready register. While no read is
  # taken the D nets hold the registers' own values, which the new terms leave alone.
  set address [lmap bit {2 3 4 5 6 7 8 9 10 11} {port_signal cfg_araddr\[$bit\]}]
  set valid [port_signal cfg_arvalid]
  set ready_n [net_of [register_flop $ready_register] QN]
  lassign [lmap register $read_registers {register_flop $register}] read0 read1

  gate ${scope}eco1_address_low OR5x1_ASAP7_75t_L [dict create A [lindex $address 0] B [lindex $address 1] \
    C [lindex $address 2] D [lindex $address 3] E [lindex $address 4] Y [add_net ${scope}address_low]]
  gate ${scope}eco1_address_high OR5x1_ASAP7_75t_L [dict create A [lindex $address 5] B [lindex $address 6] \
    C [lindex $address 7] D [lindex $address 8] E [lindex $address 9] Y [add_net ${scope}address_high]]
  gate ${scope}eco1_address_profile OR4x1_ASAP7_75t_L [dict create A [lindex $address 0] B [lindex $address 2] \
    C [lindex $address 3] D [lindex $address 4] Y [add_net ${scope}address_profile_low]]
  set low [$block findNet [escaped ${scope}address_low]]
  set high [$block findNet [escaped ${scope}address_high]]
  set profile_low [$block findNet [escaped ${scope}address_profile_low]]

  gate ${scope}eco1_id_ready NOR3x1_ASAP7_75t_L [dict create A $low B $high C $ready_n Y [add_net ${scope}id_ready]]
  gate ${scope}eco1_id_read_n NAND2x1_ASAP7_75t_L [dict create A [$block findNet [escaped ${scope}id_ready]] B $valid \
    Y [add_net ${scope}id_read_n]]
  set id_read_n [$block findNet [escaped ${scope}id_read_n]]
  gate ${scope}eco1_id_read INVx1_ASAP7_75t_L [dict create A $id_read_n Y [add_net ${scope}id_read]]

  gate ${scope}eco1_profile_ready NOR3x1_ASAP7_75t_L [dict create A $profile_low B $high C $ready_n \
    Y [add_net ${scope}profile_ready]]
  gate ${scope}eco1_profile_read_n NAND3xp33_ASAP7_75t_L [dict create A [$block findNet [escaped ${scope}profile_ready]] \
    B [lindex $address 1] C $valid Y [add_net ${scope}profile_read_n]]
  gate ${scope}eco1_profile_bit NOR2x1_ASAP7_75t_L [dict create A [$block findNet [escaped ${scope}profile_read_n]] \
    B $profile_n Y [add_net ${scope}profile_bit]]

  set gate [gate ${scope}eco1_read0 AO21x1_ASAP7_75t_L [dict create A2 $id_read_n \
    B [$block findNet [escaped ${scope}profile_bit]]]]
  insert_before [$read0 findITerm D] $gate A1 [add_net ${scope}read_next\[0\]]
  set gate [gate ${scope}eco1_read1 OR2x2_ASAP7_75t_L [dict create B [$block findNet [escaped ${scope}id_read]]]]
  insert_before [$read1 findITerm D] $gate A [add_net ${scope}read_next\[1\]]

  # LANES
  # bypass_next is the decode of BYP_RUN on the sequencer's next code (the D nets of x_code), and
  # step_kept = step_next | (bypass_next & ~PROFILE[0]) goes to x_step, where the profile
  # register's QN is the complement. range_align = busy_next & bypass_next & ~step_kept forces each
  # range register to 256 at its D pin, after the whole base update.
  set lanes [lsort -dictionary [lmap inst [instances_matching "^g_lane\\\[\\d+\\\]\\.u_lane/[quoted $busy_register]\\$"] {
    lindex [split [plain [$inst getName]] /] 0
  }]]
  if {![llength $lanes]} {
    utl::error FLW 134 "no lane sequencer found"
  }
  foreach lane $lanes {
    set prefix $lane/
    set busy_next [net_of [register_flop $prefix$busy_register] D]
    set code_next [lmap bit {0 1 2 3} {net_of [register_flop $prefix$code_register\[$bit\]] D}]
    set step_flop [register_flop $prefix$step_register]
    set step_next [net_of $step_flop D]

    set ones [lsearch -all -inline -not [lmap bit {0 1 2 3} {expr {($bypass_code >> $bit) & 1 ? $bit : -1}}] -1]
    set zeros [lsearch -all -inline -not [lmap bit {0 1 2 3} {expr {($bypass_code >> $bit) & 1 ? -1 : $bit}}] -1]
    if {[llength $ones] != 1 || [llength $zeros] != 3} {
      utl::error FLW 135 "the decode of code $bypass_code needs one 1 and three 0 bits"
    }
    set zero_decode [add_net ${prefix}bypass_zeros]
    gate ${prefix}eco1_bypass_zeros NOR3x1_ASAP7_75t_L [dict create A [lindex $code_next [lindex $zeros 0]] \
      B [lindex $code_next [lindex $zeros 1]] C [lindex $code_next [lindex $zeros 2]] Y $zero_decode]
    set bypass_next [add_net ${prefix}bypass_next]
    gate ${prefix}eco1_bypass_next AND2x2_ASAP7_75t_L [dict create A $zero_decode \
      B [lindex $code_next [lindex $ones 0]] Y $bypass_next]

    set step_kept [add_net ${prefix}step_kept]
    set gate [gate ${prefix}eco1_step_kept AO21x1_ASAP7_75t_L [dict create A1 $bypass_next A2 $profile_n]]
    insert_before [$step_flop findITerm D] $gate B $step_kept
    set step_kept_n [add_net ${prefix}step_kept_n]
    gate ${prefix}eco1_step_kept_n INVx1_ASAP7_75t_L [dict create A $step_kept Y $step_kept_n]

    set align_n [add_net ${prefix}range_align_n]
    gate ${prefix}eco1_range_align_n NAND3xp33_ASAP7_75t_L [dict create A $busy_next B $bypass_next C $step_kept_n \
      Y $align_n]
    set align [add_net ${prefix}range_align]
    gate ${prefix}eco1_range_align INVx1_ASAP7_75t_L [dict create A $align_n Y $align]

    set decoder [string range $prefix$range_register 0 [string last / $prefix$range_register]]
    for {set bit 0} {$bit <= 8} {incr bit} {
      set flop [register_flop $prefix$range_register\[$bit\]]
      if {(256 >> $bit) & 1} {
        set gate [gate ${decoder}eco1_range$bit OR2x2_ASAP7_75t_L [dict create B $align]]
      } else {
        set gate [gate ${decoder}eco1_range$bit AND2x2_ASAP7_75t_L [dict create B $align_n]]
      }
      insert_before [$flop findITerm D] $gate A [add_net ${decoder}range_next\[$bit\]]
    }
  }
  utl::info FLW 136 "[llength $lanes] lanes aligned: [join $lanes {, }]"

  # PLACEMENT, REPAIR AT SS AND GLOBAL ROUTE
  legalize_new_cells
  repair_slow
  route_globally
  write_db $::env(ECO_OUTPUT)
}

# HOLD AT FF AND DETAILED ROUTE
if {$step eq "fast"} {
  repair_hold
  route_globally
  route_touched
  write_db $::env(ECO_OUTPUT)
}

if {$step ne "edit"} {
  extract
}
save_changes
report_change
