# ============================================================================
# tools.mk : synthesis, layout, simulation and equivalence tools
# ============================================================================

SYNTH           := gatesyn
PNR             := laypnr
SIM             := poppy
LEC             := eqcheck
PICTURE         := openroad

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synth_run,SCRIPT,LOG)
synth_run        = $(SYNTH) $(1) > $(2) 2>&1
synth_versions   = $(SYNTH) --version

# $(call synth_reference,TOP,OUT,REMOVED_PORTS,FILES)
synth_reference  = $(SYNTH) ref --top $(1) -o $(2) $(foreach port,$(3),--remove-port $(port)) \
                   --threads 8 $(4)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call pnr_run,SCRIPT,LOG)
pnr_run          = $(PNR) -exit $(1) > $(2) 2>&1
pnr_versions     = $(PNR) -version

# $(call pnr_unreached_pins,LOG): the pins that the detailed router found
# without access, one INSTANCE/PIN a line
pnr_unreached_pins = grep -o 'No access point for [^ ]*' $(1) | sed 's/No access point for //'

# $(call pnr_marker_nets,REPORT): the nets of the router's rule markers, one
# a line, blockages left out
pnr_marker_nets = sed -n 's/^[[:space:]]*srcs: //p' $(1) | tr ' ' '\n' | sed -n 's/^net://p'

FLOW_HOOKS      := $(CURDIR)/tools/hooks
export FLOW_HOOKS

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# $(call picture_run,SCRIPT,LOG)
picture_run      = QT_QPA_PLATFORM=offscreen $(PICTURE) -exit -no_init $(1) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Hand-off extraction and timing
# ----------------------------------------------------------------------------

# The router's extractor leaves cut resistance out, and its choice of the
# clock reference register differed from sign-off's, so the hand-off's
# parasitics and constraints come from OpenROAD on the DEF, and their checks
# from OpenSTA on the netlists.
HANDOFF_LAYOUT  := openroad
HANDOFF_TIMER   := sta

# $(call handoff_layout_run,SCRIPT,LOG)
handoff_layout_run = $(HANDOFF_LAYOUT) -exit -no_init -threads 3 $(1) > $(2) 2>&1

# $(call handoff_timer_run,SCRIPT,LOG)
handoff_timer_run  = $(HANDOFF_TIMER) -no_init -exit $(1) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call sim_run,FILE_LIST,TOP,SEED,LOG): four-state RTL simulation
sim_run          = $(SIM) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# $(call sim_netlist_run,FILE_LIST,TOP,SEED,LOG): four-state netlist
# simulation with the cell models' timing paths and checks left out
sim_netlist_run  = $(SIM) sim -nospecify -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call lec_run,FOLDER,LOG): the job file lies in FOLDER, its inputs below it
lec_run          = cd $(1) && $(LEC) --config job.yaml > $(2) 2>&1
lec_job          = tools/lec_job.sh
