# Worst setup path and failing endpoints of each timing class at the slow
# corner: placed levels with ideal clocks, or CLASS_STAGE=4_cts with the tree

CLASS_STAGE ?= 3_place
SLICE_CLASSES = psn_window between u_update.c_expected_psn*>u_completion.g_slot*psn_q* \
	psn_writeback to_cells u_update.wb_* \
	completion_readout to_cells u_completion.out_* \
	stall_input_buffer to_cells u_ingress.* \
	park_hold_queue to_cells u_hold_queue.* \
	ingress_ports from_ports {in_data* in_valid} \
	key_response from_ports key_rsp_* \
	every all -
TOP_CLASSES = ingress from_ports {in_tdata* in_tvalid} \
	egress to_ports {out_tdata* out_tvalid} \
	out_tready from_ports out_tready \
	key_crossbar to_cells u_key_table.* \
	stall to_ports in_tready \
	every all -

.PHONY: timing-classes
timing-classes:
	$(SLICE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/timing/classes.tcl \
		RUN_LOG_NAME_STEM=classes_$(CLASS_STAGE) TIMING_STAGE=$(CLASS_STAGE) TIMING_CORNER=slow \
		SDC_MODE=func CLASS_SDC_FILE=$(PROJECT_ROOT)/$(SLICE_SDC) CLASSES='$(SLICE_CLASSES)'
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/timing/classes.tcl \
		RUN_LOG_NAME_STEM=classes_$(CLASS_STAGE) TIMING_STAGE=$(CLASS_STAGE) TIMING_CORNER=slow \
		SDC_MODE=func CLASS_SDC_FILE=$(PROJECT_ROOT)/$(TOP_SDC) CLASSES='$(TOP_CLASSES)'
