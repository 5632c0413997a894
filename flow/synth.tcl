yosys -import

set flow $::env(FLOW)
set reports $flow/reports
file mkdir $reports
set lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# kit cells and srams as black boxes
read_liberty -lib $lib
read_liberty -lib $flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_liberty -lib $flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib

# elaborate
read_slang --keep-hierarchy --top brx {*}$::env(RTL)
hierarchy -check -top brx

# generic synthesis
# adders as sklansky prefix trees
# ABC keeps the ripple structure of yosys's own adder map whatever its delay
# target, about 0.9 ns a bit at ss, so the carries are built as prefix trees first.
synth -top brx -booth -noabc -extra-map +/choices/sklansky.v

# wrappers into their units
# Each unit is mapped on its own and counted before the top is flattened.
setattr -mod -set keep_hierarchy 1 brx/t:brx_* %M
flatten -noscopeinfo

# flops
# Enable flops are left out, because their scan twins are 0.2 ns slower than a scan flop and
# a mux. Latches are left out too, so that an inferred one fails the check below.
dfflibmap -liberty $lib -dont_use *edf* -dont_use *lpflow* -dont_use *dlx* -dont_use *dlr*
opt -purge

# logic
# ABC maps each unit for delay with buffering and gate sizing, and adders stay out of the
# full-adder cells, which take 1.2 ns at ss.
abc -D 12195 -script +strash\;dch\;map,-B,0.9\;topo\;stime,-c\;buffer,-c\;upsize,-c\;dnsize,-c \
    -liberty $lib -dont_use *lpflow* -dont_use *probe* -dont_use *clkbuf* \
    -dont_use *clkinv* -dont_use *clkdly* -dont_use *dlygate* -dont_use *dlymetal*
opt_clean -purge

# cells per unit
tee -q -o $reports/synth_units.txt stat -liberty $lib -top brx

# flat netlist
setattr -mod -unset keep_hierarchy
flatten -noscopeinfo
splitnets
opt_clean -purge

# constants and feedthroughs
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X

# flops named after their registers
yosys rename -wire -suffix _reg t:sky130_fd_sc_hd__*df*

check -assert -mapped
tee -q -o $reports/synth_cells.txt stat -liberty $lib
write_verilog -noattr -noexpr -nohex -nodec $flow/synth.v.new
file rename -force $flow/synth.v.new $flow/synth.v
