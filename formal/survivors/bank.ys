# Bank RTL as the mutant draw reads the slice, with the clock gate's model kept as a cell
read_verilog -sv cells/ICGx1_ASAP7_75t_R.sv
read_verilog -sv -lib sim/fakeram_256x128.sv sim/fakeram_256x64.sv
read_slang --top attn_bank -j 1 --single-unit --compat vcs --ignore-timing --ignore-assertions rtl/common/attn_config.sv rtl/common/clock_gate.sv rtl/slice/attn_bank.sv rtl/slice/bank_checksum.sv rtl/slice/bank_write_buffer.sv rtl/slice/sram_256x128.sv rtl/slice/sram_256x64.sv
hierarchy -top attn_bank
proc
setattr -mod -set keep_hierarchy 1 ICGx1_ASAP7_75t_R
flatten attn_bank
opt_clean

# Checksum macro pins and the generator's control, as ports named observe_*
cd attn_bank
rename u_check.enable observe_check_enable
rename u_check.write observe_check_write
rename u_check.address observe_check_address
rename check_read observe_check_read
rename u_checksum.copy observe_copy
rename u_checksum.pending_tile observe_copy_tile
rename u_checksum.key_write observe_key_write
rename u_checksum.row_load observe_row_load
rename u_checksum.row_valid observe_row_valid
cd ..
expose w:observe_*

copy attn_bank attn_bank_mutant
