// Detector port and engine clock probes

module msdd_detector_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        smp_valid,
  input logic        smp_first,
  input logic [15:0] smp_desc,
  input logic        smp_free,
  input logic        res_req,
  input logic        res_grant
);

  import msdd_tb_pkg::*;

  int    index = -1;
  string path;

  // Find the instance number in the hierarchical name
  initial begin
    path = $sformatf("%m");
    for (int i = 0; i + 5 < path.len(); i++)
      if (path.substr(i, i + 4) == "u_det" && path[i + 5] >= "0" && path[i + 5] <= "3")
        index = path[i + 5] - "0";
    probe_count++;
    if (index < 0)
      probe_error($sformatf("probe %s: no instance number in the name", path));
  end

  // Check round-robin dispatch and the grant handshake
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      next_instance = 0;
      dispatch_count = 0;
    end else if (armed && index >= 0) begin
      if (smp_valid === 1'b1 && smp_first === 1'b1) begin
        if (index != next_instance)
          probe_error($sformatf("burst %h dispatched to u_det%0d, expected u_det%0d (dispatch %0d since reset)",
                                smp_desc, index, next_instance, dispatch_count));
        if (smp_free !== 1'b1)
          probe_error($sformatf("burst %h sent to u_det%0d while smp_free = %b", smp_desc, index, smp_free));
        dispatch_count++;
        next_instance = (index + 1) % 4;
      end
      if (res_grant === 1'b1 && res_req !== 1'b1)
        probe_error($sformatf("u_det%0d granted without a request", index));
    end
  end

endmodule

bind msdd_detector msdd_detector_probe detector_probe (
  .clk       (clk),
  .rst_n     (rst_n),
  .smp_valid (smp_valid),
  .smp_first (smp_first),
  .smp_desc  (smp_desc),
  .smp_free  (smp_free),
  .res_req   (res_req),
  .res_grant (res_grant)
);

// Engine clock gate probe
module msdd_gate_probe (
  input logic gated_clk
);

  import msdd_tb_pkg::*;

  int id;

  initial begin
    id = gate_count;
    gate_count++;
    gate_edges.push_back(0);
    gate_names.push_back($sformatf("%m"));
  end

  always @(posedge gated_clk)
    gate_edges[id]++;

endmodule

// Bind to the kit cell, which stays in place when the design is read flat
bind sg13g2_slgcp_1 msdd_gate_probe gate_probe (
  .gated_clk (GCLK)
);
