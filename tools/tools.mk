# ==========================================================================
# tools.mk
# Tool names and common options
# ==========================================================================

SYNTHESIS   := gatesyn
LAYOUT      := laypnr
SIMULATOR   := poppy
EQUIVALENCE := eqcheck
VIEWER      := openroad

FLOW_HOME   ?= /opt/orfs/flow
BUILD       ?= build/olt
THREADS     ?= 4
PYTHON      ?= python3

export FLOW_HOME BUILD THREADS

# Each layout stage is one script, run to its end, with its own log.
LAYOUT_RUN  = $(LAYOUT) -no_init -no_splash -exit
VIEWER_RUN  = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit
VIEWER_GUI  = QT_QPA_PLATFORM=offscreen $(VIEWER) -gui -no_init -no_splash
