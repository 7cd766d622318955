# inv_txfm mapping to ASAP7
yosys -import

set out $::env(OUT_DIR)
set libs [lsort [glob $::env(LIB_DIR)/*LVT*.lib]]
set macro_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

# read cells and the transpose macro as black boxes
foreach lib [concat $libs $macro_lib] {
  read_liberty -lib $lib
}

# elaborate
read_slang --top inv_txfm --ignore-assertions {*}$::env(UNIT_FILES)
hierarchy -check -top inv_txfm

# generic synthesis, as for the lane
synth -top inv_txfm -flatten -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -noabc -run :check
chformal -remove
delete t:\$print
splitnets
yosys rename -wire t:*DFF*
opt -purge

# map flops without the cells that the lane keeps out
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_*}
dfflibmap -liberty [lsearch -inline $libs *SEQ*] {*}$dont_use
opt
setundef -zero

# map logic for 1 ns with the lane's driver and load
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
set liberty {}
foreach lib $libs {
  lappend liberty -liberty $lib
}
abc -script "+strash;dc2;&get,-n;&dch,-f;&nf,{D};&put;buffer;upsize,{D};dnsize,{D};stime,-p" \
  {*}$liberty {*}$dont_use -constr $out/abc.constr -D 1000
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# cell count and netlist
tee -o $out/cells.txt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $out/inv_txfm.v
