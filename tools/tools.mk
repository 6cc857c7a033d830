# A layout repeats exactly only at the thread count that built it, so the count is pinned.
THREADS ?= 8
SS_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# synthesis: netlist, stage folder and reference for the equivalence check
SYNTHESIZE = gatesyn tools/synth.tcl
REFERENCE = gatesyn ref --top ncal --remove-port scan_out --threads $(THREADS) $(addprefix --lib ,$(SS_LIBS))

# layout
LAYOUT = laypnr -exit -no_init -threads $(THREADS)
# laypnr's tree builder spends skew on slack unless -max_skew bounds it. The bound is a flow setting.
export TREE_SKEW_OPTION = -max_skew

# equivalence of the placed netlist with the RTL
EQUIVALENCE = tools/equivalence.sh

# simulation
SIMULATE = poppy sim
