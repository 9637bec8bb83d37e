# cxl_arbmux_narrow: release 1.1's RTL on the narrow outline (floorplan document, section Narrow derivative)
FLOW_DIR          = build/narrow/flow
FLOW_THREADS      = 14
FLOW_DESIGN_JSON  = build/eco/design.json
FLOW_SYNTH_CONFIG = eco/config.mk

# outline
FLOW_DIE_WIDTH   = 235.8
FLOW_DIE_HEIGHT  = 149.58
FLOW_STRIP_WIDTH = 40
FLOW_BAND_GAP    = 4.32

# placement
FLOW_PLACE_DENSITY = 0.65

# SRAM clock pins hung again on the padded tree (flow/sram_clocks.tcl)
FLOW_SRAM_CLOCKS = 1

# spare groups, one every 29 x 18 um
FLOW_SPARE_PITCH = 29 18
FLOW_SPARE_CELLS = NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
	INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L BUFx4_ASAP7_75t_SL \
	SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L

# last repairs on the routed database (floorplan document, section Narrow derivative)
FLOW_FINAL_ECO       = 1
FLOW_ECO_CLOCK_SLEW  = 70
FLOW_ECO_HOLD_MARGIN = 5
FLOW_ECO_PORT_OHMS   = 700
