msdd_pkg_r20.sv
msdd_pkg.sv
msdd_reset_sync_r20.sv
msdd_reset_sync.sv
msdd_bus_stage_r20.sv
msdd_bus_stage.sv
bus_stage.sv
--top equiv_bus_stage
