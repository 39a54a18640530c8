# command lines of the own checks, at their own thread count
CHECK_THREADS ?= 3
CHECK_LAYOUT = $(LAYPNR_EXE) -exit -no_init -no_splash -threads $(CHECK_THREADS)

# the kit's cell models, read in place, with timing off
CHECK_CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CHECK_SIM_GATES = $(POPPY_SIM) -nospecify --threads $(CHECK_THREADS) $(addprefix -v ,$(CHECK_CELL_MODELS)) --top
CHECK_SIM_RTL = $(POPPY_SIM) --threads $(CHECK_THREADS) --top
# bench runs with checks bound inside the units, registers from 0, and the first of their error lines
CHECK_SIM_BENCH = $(POPPY_SIM) --threads $(CHECK_THREADS) --x-initial 0 --top
# the same with the slice bench's skid depth, the first argument, passed to the slice
CHECK_SIM_BENCH_DEPTH = $(POPPY_SIM) --threads $(CHECK_THREADS) --x-initial 0 -DBENCH_SETS_SKID_DEPTH -GSKID_DEPTH=$(1) --top
CHECK_SIM_ERRORS = grep -m 5 '^ERROR'
