# RTL file sets of both levels

RTL_DIR ?= $(PROJECT_ROOT)/rtl

# Modules that belong to the top alone stay out of the tile's synthesis
TOP_ONLY_RTL := $(addprefix $(RTL_DIR)/,furlong.sv furlong_sync.sv furlong_pixel_pipe.sv \
  furlong_register_bridge.sv furlong_registers.sv furlong_frame_loader.sv \
  furlong_stream_source.sv furlong_result_collector.sv furlong_correspondence_builder.sv \
  furlong_sampler.sv furlong_sequencer.sv furlong_homography_output.sv) \
  $(wildcard $(RTL_DIR)/furlong_sram_*.sv $(RTL_DIR)/furlong_reset_*.sv)

# The package goes first because slang reads all files as one unit
RTL_ALL := $(RTL_DIR)/furlong_pkg.sv \
  $(filter-out $(RTL_DIR)/furlong_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
TILE_RTL := $(filter-out $(TOP_ONLY_RTL),$(RTL_ALL))
TOP_RTL := $(RTL_ALL)
