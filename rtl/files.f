rtl/dmm_clock_gate.v
rtl/dmm_queue_bank.v
rtl/dmm_ray_table.v
rtl/dmm_mul24.v
rtl/dmm_project_align.v
rtl/dmm_project_normalize.v
rtl/dmm_ingest.v
rtl/dmm_project.v
rtl/dmm_ray_stage.v
rtl/dmm_sequencer.v
rtl/dmm_lane.v
rtl/dmm_compact.v
rtl/dmm_resp.v
rtl/dmm_regs.v
rtl/dmm_top.v
