# Step-scale ECO: where each port of the patch joins the 1.0 layout
#
# Each entry is {kind port target}:
#   clock  the port clocks new flip-flops, from a leaf net of the target clock port's tree ahead of any clock gate
#   qn     the port takes the QN net of the target register
#   d      the port takes the net on the target register's D pin, its next state so far
#   dnew   the port's net goes to the target register's D pin instead
#   clone  the port takes the QN net of a new copy of the target register (same D net, clock leaf and master), so
#          that the register keeps its fanout
# Targets are RTL register names, as in the netlist up to the first '$'.

set taps {
    {clock cfg_clk cfg_clk}
    {clock core_clk_sequencer core_clk}
    {clock core_clk_gradient core_clk}
    {qn cfg_reset_n_q_n cfg_reset_n_q}
    {qn aw_held_n u_registers.aw_held}
    {qn w_held_n u_registers.w_held}
    {qn write_started_n u_registers.write_started}
    {qn ar_held_n u_registers.ar_held}
    {qn read_started_n u_registers.read_started}
    {d rresp_d {u_registers.s_axil_rresp[1]}}
    {dnew rresp_dnew {u_registers.s_axil_rresp[1]}}
    {d bresp_d {u_registers.s_axil_bresp[1]}}
    {dnew bresp_dnew {u_registers.s_axil_bresp[1]}}
    {qn symbol_first_n u_ingest.symbol_first}
    {qn core_reset_n_q_n core_reset_n_q}
    {qn divide_done_n u_gradient.u_divider.done}
}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend taps [list qn "write_address_n\[$bit\]" "u_registers.write_address\[$bit\]"]
    lappend taps [list qn "read_address_n\[$bit\]" "u_registers.read_address\[$bit\]"]
}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend taps [list qn "write_data_n\[$bit\]" "u_registers.write_data\[$bit\]"]
    lappend taps [list d "rdata_d\[$bit\]" "u_registers.s_axil_rdata\[$bit\]"]
    lappend taps [list dnew "rdata_dnew\[$bit\]" "u_registers.s_axil_rdata\[$bit\]"]
    foreach copy {0 1} {
        lappend taps [list d "coefficient${copy}_d\[$bit\]" "u_gradient.coefficient_q\[$copy\]\[$bit\]"]
        lappend taps [list dnew "coefficient${copy}_dnew\[$bit\]" "u_gradient.coefficient_q\[$copy\]\[$bit\]"]
    }
}
# process_ptr[1] drives 25 endpoints, and the patch's selection adds 18, over the limit of 32: it gets a copy
for {set bit 0} {$bit < 2} {incr bit} {
    lappend taps [list qn "ingest_ptr_n\[$bit\]" "u_sequencer.ingest_ptr\[$bit\]"]
    lappend taps [list [expr {$bit ? "clone" : "qn"}] "process_ptr_n\[$bit\]" "u_sequencer.process_ptr\[$bit\]"]
}
for {set bit 0} {$bit < 3} {incr bit} {
    lappend taps [list qn "state_q_n\[$bit\]" "u_gradient.state_q\[$bit\]"]
}
for {set bit 0} {$bit < 20} {incr bit} {
    lappend taps [list qn "scaled_re_q_n\[$bit\]" "u_gradient.scaled_re_q\[$bit\]"]
}
for {set bit 0} {$bit < 18} {incr bit} {
    lappend taps [list d "word_part_d\[$bit\]" "u_gradient.word_part_q\[4\]\[$bit\]"]
    lappend taps [list dnew "word_part_dnew\[$bit\]" "u_gradient.word_part_q\[4\]\[$bit\]"]
}
