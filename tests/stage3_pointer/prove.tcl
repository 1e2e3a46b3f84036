# Induction from a zero start over the bank's own logic. The bank's own
# assertions are dropped, and the SRAMs and clock gates are cut out, so
# their outputs are free.
yosys -import
set root $::env(ROOT)
set sources {}
foreach file {l2p_pkg l2p_clock_gate l2p_bank_fifo l2p_spare_pool l2p_sram_256x128 l2p_line_unpack l2p_pending_buffer l2p_reencode l2p_bank} {
  lappend sources $root/rtl/$file.sv
}
lappend sources $root/tests/stage3_pointer/stage3_pointer_props.sv

read_verilog -sv -lib $root/tb/models/fakeram_256x128.sv $root/tb/models/ICGx1_ASAP7_75t_R.sv
read_slang --top l2p_bank --single-unit --ignore-timing {*}$::env(DEFINES) {*}$sources
yosys proc
flatten
delete t:\$print
select -set props t:\$check a:src=*stage3_pointer_props.sv* %i
delete t:\$check @props %d
chformal -lower
opt -fast
delete t:ICGx1_ASAP7_75t_R t:fakeram_256x128
memory
opt -fast
select -assert-count $::env(PROPERTIES) t:\$assert
sat -tempinduct -prove-asserts -set-init-zero -seq 1 -maxsteps 6 -timeout 600 -verify
