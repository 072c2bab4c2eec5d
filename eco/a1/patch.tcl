# Revision A1 patch on the ECO layout

source [file dirname [info script]]/../../flow/load.tcl
set block [ord::get_db_block]
set edits [open $::env(PATCH_EDITS) w]
puts $edits "instance\tmaster\tpin\tnet_before\tnet_after\tterm"
set touched_cells {}
set touched_nets {}

proc find_instance {name master} {
  set instance [$::block findInst $name]
  if {$instance eq "NULL"} {
    error "patch: no instance $name"
  }
  set found [[$instance getMaster] getName]
  if {$found ne "sky130_fd_sc_hd__$master"} {
    error "patch: $name is $found, not $master"
  }
  return $instance
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}

# Net on a pin, checked against the driver that the patch expects
proc net_of {instance pin} {
  set net [[$instance findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "patch: [$instance getName]/$pin is open"
  }
  return $net
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string map {sky130_fd_sc_hd__ ""} [[[$iterm getInst] getMaster] getName]]
    }
  }
  return ""
}

proc expect_driver {net master} {
  set found [driver_master $net]
  if {$found ne $master} {
    error "patch: [$net getName] is driven by '$found', not $master"
  }
}

# Move one pin to a net, with dont_touch lifted on exactly that cell and net
proc connect {term instance pin net} {
  set iterm [$instance findITerm $pin]
  set before [$iterm getNet]
  set before_name [expr {$before eq "NULL" ? "-" : [$before getName]}]
  if {[$instance isDoNotTouch]} {
    $instance setDoNotTouch 0
    lappend ::touched_cells $instance
  }
  foreach object [list $net $before] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::touched_nets $object
    }
  }
  if {$before ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  puts $::edits "[$instance getName]\t[string map {sky130_fd_sc_hd__ {}} [[$instance getMaster] getName]]\t$pin\t$before_name\t[$net getName]\t$term"
  puts "patch: $term: [$instance getName]/$pin $before_name -> [$net getName]"
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "patch: net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# a. REVISION reads 0xA1: bit 0's tie drives its read net from HI
set tie [find_instance u_ahb.g_revision\[0\].u_revision_tie.u_cell conb_1]
set revision_net [net_of $tie LO]
set idle_net [net_of $tie HI]
if {[llength [$idle_net getITerms]] != 1} {
  error "patch: the HI net of revision bit 0 has loads"
}
connect revision $tie LO $idle_net
connect revision $tie HI $revision_net

# b1. The slave takes all eight words of the fabric space. Its decode is a
# four-input AND of the three zero tests of haddr[15:5] (pins A to C) and of
# haddr[4:2] != 6 (pin D). Pin D takes pin C's net, which drops the word 6 term.
set decode [find_instance _36352_ and4_1]
set word_term [net_of $decode D]
expect_driver $word_term nand3_1
expect_driver [net_of $decode C] nor3_1
connect irq_set_decode $decode D [net_of $decode C]

# b2. IRQ_SET write strobe: register write with phase_word 6
set word2 [find_net u_ahb.phase_word\[2\]]
set word1 [find_net u_ahb.phase_word\[1\]]
set word0 [find_net u_ahb.phase_word\[0\]]
set register_write [find_net _00843_]
expect_driver $register_write and4b_4

set word_high_n [new_net a1_irq_set_word_high_n]
set gate [find_instance spare_adapt_11_nand2_2 nand2_2]
connect irq_set_strobe $gate A $word2
connect irq_set_strobe $gate B $word1
connect irq_set_strobe $gate Y $word_high_n

set word_six [new_net a1_irq_set_word]
set gate [find_instance spare_adapt_11_nor2_2 nor2_2]
connect irq_set_strobe $gate A $word_high_n
connect irq_set_strobe $gate B $word0
connect irq_set_strobe $gate Y $word_six

set strobe_n [new_net a1_irq_set_n]
set gate [find_instance spare_adapt_17_nand2_2 nand2_2]
connect irq_set_strobe $gate A $word_six
connect irq_set_strobe $gate B $register_write
connect irq_set_strobe $gate Y $strobe_n

set strobe [new_net a1_irq_set]
set gate [find_instance spare_adapt_17_inv_2 inv_2]
connect irq_set_strobe $gate A $strobe_n
connect irq_set_strobe $gate Y $strobe

# b3. Each IRQ_STATUS bit takes a set term ahead of its D pin. The write data
# nets are the slave's local copies of hwdata[1:0], each an inverter output.
set write_data [list [find_net _00851_] [find_net _36031_]]
expect_driver [lindex $write_data 0] inv_2
expect_driver [lindex $write_data 1] inv_1
set set_gates {spare_adapt_17_a21o_2 spare_adapt_11_a21o_2}
foreach bit {0 1} {
  set status [find_instance u_ahb.irq_status\[$bit\]\$_DFF_PN0_ sdfrtp_1]
  set next_old [net_of $status D]
  set next_new [new_net a1_irq_status_next\[$bit\]]
  set gate [find_instance [lindex $set_gates $bit] a21o_2]
  connect irq_set_bit$bit $gate A1 $strobe
  connect irq_set_bit$bit $gate A2 [lindex $write_data $bit]
  connect irq_set_bit$bit $gate B1 $next_old
  connect irq_set_bit$bit $gate X $next_new
  connect irq_set_bit$bit $status D $next_new
}

# c1. OVERFLOW register: a spare clk_core flip-flop beside the count, cleared
# with the count and set by a framing error at 0xFFFF
set count [find_instance u_cdc.frame_error_count\[0\]\$_DFFE_PP0P_ sdfrtp_1]
set core_clear [net_of $count RESET_B]
set count_not_full [find_net _01175_]
expect_driver $count_not_full or4_1
set frame_error [find_net net2462]
expect_driver $frame_error inv_12

set count_full [new_net a1_frame_error_count_full]
set gate [find_instance spare_adapt_3_inv_2 inv_2]
connect overflow $gate A $count_not_full
connect overflow $gate Y $count_full

set overflow_flop [find_instance spare_adapt_3_sdfrtp_1_clk_core sdfrtp_1]
set overflow [net_of $overflow_flop Q]
set overflow_next [new_net a1_frame_error_overflow_next]
set gate [find_instance spare_adapt_3_a21o_2 a21o_2]
connect overflow $gate A1 $frame_error
connect overflow $gate A2 $count_full
connect overflow $gate B1 $overflow
connect overflow $gate X $overflow_next
connect overflow $overflow_flop D $overflow_next
connect overflow $overflow_flop RESET_B $core_clear

# c2. Read path: bit 16 of the answer takes OVERFLOW when the count is
# selected. The old term of bit 16 is 0 then, so a multiplexer serves. The
# multiplexer stands about 200 um from the flip-flop, so a spare buffer
# beside the flip-flop drives that wire; from the sdfrtp_1 alone the slew at
# its loads was 0.79 ns at ss against the limit of 0.75 ns.
set answer [find_instance u_cdc.answer_data\[16\]\$_DFFE_PP0P_ sdfrtp_2]
set answer_old [net_of $answer D]
expect_driver $answer_old a221o_1
set count_select [find_net net8135]
expect_driver $count_select clkbuf_4
set overflow_copy [new_net a1_frame_error_overflow_copy]
set gate [find_instance spare_adapt_3_buf_8 buf_8]
connect overflow_read $gate A $overflow
connect overflow_read $gate X $overflow_copy
set answer_new [new_net a1_answer_data_next\[16\]]
set gate [find_instance spare_adapt_9_mux2_2 mux2_2]
connect overflow_read $gate A0 $answer_old
connect overflow_read $gate A1 $overflow_copy
connect overflow_read $gate S $count_select
connect overflow_read $gate X $answer_new
connect overflow_read $answer D $answer_new

# Set dont_touch again on what the patch lifted it from
foreach instance [lsort -unique $touched_cells] {
  $instance setDoNotTouch 1
}
foreach net [lsort -unique $touched_nets] {
  $net setDoNotTouch 1
}
puts "patch: dont_touch lifted and set again on [llength [lsort -unique $touched_cells]] cells and [llength [lsort -unique $touched_nets]] nets"
close $edits

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
