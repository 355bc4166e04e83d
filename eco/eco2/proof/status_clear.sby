[tasks]
prove proof
prove_cut proof cut whole
cover reach cut whole
cover_tile reach cut tile
trace cut tile

[options]
timeout 900
proof: mode prove
proof: depth 10
reach: mode cover
trace: mode bmc
cover: depth 60
tile: depth 130

[engines]
smtbmc yices

[script]
prove: read_slang -f files.f --top status_clear_check --blackboxed-module fma_lane --blackboxed-module sram_256x128 --blackboxed-module sram_256x32
whole: read_slang -f files.f --top status_clear_check --blackboxed-module fma_lane --blackboxed-module sram_256x128 --blackboxed-module sram_256x32 --blackboxed-module factor_bank
cover_tile: read_slang -f files.f --top status_clear_check -DTILE_SCRIPT --blackboxed-module fma_lane --blackboxed-module sram_256x128 --blackboxed-module sram_256x32 --blackboxed-module factor_bank
trace: read_slang -f files.f --top status_clear_check -DTILE_SCRIPT -DSTATUS_GAPS --blackboxed-module fma_lane --blackboxed-module sram_256x128 --blackboxed-module sram_256x32 --blackboxed-module factor_bank
proc
chformal -remove t:$check a:src=*ctrl_status.sv* %i
cutpoint -blackbox
hierarchy -top status_clear_check
flatten
memory
opt_clean

cut: select -set schedule w:dut.u_sequencer.schedule_clk %x:+[CLK] t:$*ff* %i
cut: select -set config w:dut.u_stream_in.config_field* w:dut.u_stream_in.config_corrected w:dut.u_stream_in.config_uncorrectable %u %x:+[Q] t:$*ff* %i
cut: select -set flags w:dut.u_rhs_bank.tile_corrected w:dut.u_rhs_bank.tile_uncorrectable w:dut.u_rhs_bank.drain_corrected w:dut.u_rhs_bank.drain_uncorrectable %u %x:+[Q] t:$*ff* %i
cut: select -assert-min 10 @schedule
cut: select -assert-min 4 @config
cut: select -assert-count 4 @flags
cut: cutpoint @schedule @config @flags
cut: opt_clean

formalff -declockgate
opt_clean
select -assert-none t:$dlatch
select -assert-none t:$*ff* %x:+[CLK] t:$*ff* %d w:clk %d

[files]
files.f
