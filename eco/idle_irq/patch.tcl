# Netlist patch of the interrupt on IDLE

# The patch is the changed cone of the patched RTL's synthesis, mapped onto
# the spare kinds. Synthesis gives IRQ_ENABLE bit 0 the AO33 of bits 3:1
# (hold, load, reset) and gives irq an AO32 with the new term. No AO33 or
# AO32 is spare, so the register's next state is an AO22 and an AND2, and
# the new interrupt term is an OA21 ahead of the NOR2 that already gates irq
# with the reset. The read data takes the new bit through a NOR2 and an AO21.

# Find a net of the base netlist
proc patch_net {name} {
  set net [[current_block] findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}

# The database keeps the netlist's escapes, so names are matched without them.
proc patch_inst {pattern} {
  set found {}
  foreach inst [[current_block] getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "patch: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "patch: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "patch: net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    error "patch: [$inst getName] is [master_of $inst], not $pattern"
  }
}

# Input nets of a cell, by pin
proc input_nets {inst} {
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

# Registers that the RTL names
set enable_bits {}
foreach bit {1 2 3} {
  lappend enable_bits [patch_inst "u_regs.irq_enable\\\[$bit\\\]\$*"]
}
set irq_register [patch_inst {u_regs.irq$*}]
set idle_register [patch_inst {u_regs.u_idle_sync.q$*}]
set reset_register [patch_inst {u_regs.u_reset_sync.q$*}]

# Write enable and fabric reset of IRQ_ENABLE's other bits
# Each bit's next state is AO33 (hresetn, ~enable, bit; hresetn, enable,
# HWDATA bit), so the enable and its complement are the nets on B2 and A2,
# the same for every bit.
set enable_nets {}
set reset_nets {}
foreach register $enable_bits {
  set next [net_driver [pin_net $register D]]
  expect_master $next AO33x*
  lappend enable_nets [list [[pin_net $next B2] getName] [[pin_net $next A2] getName]]
  lappend reset_nets [pin_net $next A1]
  if {[pin_net $next A1] ne [pin_net $next B1]} {
    error "patch: [$next getName] takes two reset nets"
  }
}
if {[llength [lsort -unique $enable_nets]] != 1} {
  error "patch: the bits of IRQ_ENABLE take different write enables: $enable_nets"
}
lassign [lindex $enable_nets 0] name_enable name_enable_n
set write_enable [patch_net $name_enable]
set write_enable_n [patch_net $name_enable_n]
set reset_nets [lsort -unique $reset_nets]

# Write data bit 0, after its input buffer
set port_net [[[current_block] findBTerm {ahb_hwdata[0]}] getNet]
set loads [lmap iterm [$port_net getITerms] {$iterm getInst}]
if {[llength $loads] != 1} {
  error "patch: ahb_hwdata\[0\] has [llength $loads] loads, not an input buffer"
}
expect_master [lindex $loads 0] BUF*
set write_data [pin_net [lindex $loads 0] Y]

# IDLE as STATUS reads it, inverted
# The status read takes the idle synchronizer's last stage OR the main reset
# seen, and the cell that ANDs both registers' QN gives its complement.
set idle_qn [pin_net $idle_register QN]
set reset_qn [pin_net $reset_register QN]
set idle_status_n ""
foreach iterm [$idle_qn getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match AND2x* [master_of $inst]]} {
    set inputs [dict values [input_nets $inst]]
    if {[lsearch -exact $inputs $reset_qn] >= 0} {
      set idle_status_n [pin_net $inst Y]
    }
  }
}
if {$idle_status_n eq ""} {
  error "patch: no AND2 of the idle and reset synchronizers' QN"
}

# Interrupt terms of bits 3:1, inverted
# irq's next state is NOR2 (OA332 of the QN pairs, ~hresetn).
set irq_next [net_driver [pin_net $irq_register D]]
expect_master $irq_next NOR2x*
set irq_terms_pin ""
foreach pin {A B} {
  set driver [net_driver [pin_net $irq_next $pin]]
  if {[string match OA332x* [master_of $driver]] &&
      [lsearch -exact [dict values [input_nets $driver]] [pin_net [lindex $enable_bits 0] QN]] >= 0} {
    set irq_terms_pin $pin
  }
}
if {$irq_terms_pin eq ""} {
  error "patch: irq's NOR2 takes no OA332 of the enable bits"
}
set irq_terms_n [pin_net $irq_next $irq_terms_pin]

# Read data bit 0 ahead of its output buffer
set port_net [[[current_block] findBTerm {ahb_hrdata[0]}] getNet]
set read_buffer [net_driver $port_net]
expect_master $read_buffer BUF*
set read_data [pin_net $read_buffer A]

# Read strobe and the IRQ_ENABLE address
# The read data mux is OA33 (read strobe on A1 to A3; the register terms).
# The write enable is AND2 (write strobe, address decode), and the decode is
# the input whose cone reaches the data_index registers.
set read_mux [net_driver $read_data]
expect_master $read_mux OA33x*
set read_strobe [pin_net $read_mux A1]
if {[pin_net $read_mux A2] ne $read_strobe || [pin_net $read_mux A3] ne $read_strobe} {
  error "patch: [$read_mux getName] takes more than the read strobe on A1 to A3"
}
set enable_gate [net_driver $write_enable]
expect_master $enable_gate AND2x*
set irq_enable_address ""
dict for {pin net} [input_nets $enable_gate] {
  set cone [list [net_driver $net]]
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach inst $cone {
      foreach input [dict values [input_nets $inst]] {
        if {[llength [$input getBTerms]] == 0} {
          lappend next [net_driver $input]
        }
      }
    }
    set cone $next
    foreach inst $cone {
      if {[string match {u_regs.data_index*} [string map {\\ ""} [$inst getName]]]} {
        set irq_enable_address $net
      }
    }
  }
}
if {$irq_enable_address eq ""} {
  error "patch: no address decode at the write enable"
}

# Patch gates
# Each gate names its spare kind and clock, its input pins with their nets,
# and its output pin with its net. A net written :name is made by the patch,
# except the spare register's QN net, which stays on its scan chain and
# takes the new loads. A list of nets offers a choice, of which the nearest
# is taken. near names cells that the gate should stand close to.
set patch_gates [list \
  [dict create name enable_bit kind sdfh clock hclk inputs [list D :enable_next] \
    output [list QN :enable_qn] near $enable_bits function "IRQ_ENABLE bit 0"] \
  [dict create name enable_q kind inv inputs [list A :enable_qn] \
    output [list Y :enable_q] function "bit 0 from the register's QN"] \
  [dict create name enable_hold kind ao22 inputs [list A1 $write_enable A2 $write_data B1 $write_enable_n B2 :enable_q] \
    output [list Y :enable_hold] function "load HWDATA bit 0 on a write to IRQ_ENABLE, else hold"] \
  [dict create name enable_next kind and2 inputs [list A $reset_nets B :enable_hold] \
    output [list Y :enable_next] function "clear bit 0 while hresetn is low"] \
  [dict create name irq_terms kind oa21 inputs [list A1 :enable_qn A2 $idle_status_n B $irq_terms_n] \
    output [list Y :irq_terms_n] function "add bit 0 AND IDLE to the interrupt terms, inverted"] \
  [dict create name address_n kind inv inputs [list A $irq_enable_address] \
    output [list Y :address_n] function "IRQ_ENABLE address decode, inverted"] \
  [dict create name read_bit kind nor2 inputs [list A :address_n B :enable_qn] \
    output [list Y :read_bit] function "bit 0 at the IRQ_ENABLE address"] \
  [dict create name read_data kind ao21 inputs [list A1 $read_strobe A2 :read_bit B $read_data] \
    output [list Y :read_data] function "add bit 0 to HRDATA bit 0 in a read"] \
]

# Pins of the base netlist that move to a patch net
set patch_moves [list \
  [list $irq_next $irq_terms_pin :irq_terms_n] \
  [list $read_buffer A :read_data] \
]
