# Tool commands for the flow. Nothing outside this folder names them.

THREADS ?= 8

# Synthesis: gatesyn runs tools/synth.tcl, which reads its settings from the environment.
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Place and route: laypnr runs each stage script of flow/ and exits.
PNR := laypnr
PNR_RUN = $(PNR) -exit

# Pictures: OpenROAD's renderer, without a display.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# Sign-off.
SIGNOFF := signoff

# Synthesis of one block of an ECO: gatesyn runs tools/synth_block.tcl on SYNTH_TOP and SYNTH_FILES.
SYNTH_BLOCK_RUN = $(SYNTH) tools/synth_block.tcl
