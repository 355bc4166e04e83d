// Counts the cycles in which each wake term is high, and alone holds its clock group open.
module wake_terms (
  input logic clk,
  input logic reset_stage1,
  input logic factor_pending,
  input logic tile_pending,
  input logic status_pending,
  input logic tile_waiting,
  input logic drain_waiting,
  input logic job_active,
  input logic factor_bank_pending,
  input logic recip_pending,
  input logic rhs_solve_pending,
  input logic rhs_drain_pending,
  input logic output_idle,
  input logic tile_finished,
  input logic inverting
);

  int high [string];
  int alone [string];

  task automatic count(input string group, input string names [$], input logic [7:0] terms);
    string key;
    for (int i = 0; i < names.size(); i++) begin
      key = {group, " ", names[i]};
      if (!high.exists(key)) begin
        high[key] = 0;
        alone[key] = 0;
      end
      if (terms[i]) high[key]++;
      if (terms[i] && $countones(terms) == 1) alone[key]++;
    end
  endtask

  // Terms in the order of their wake expressions
  always @(posedge clk) begin
    if (!reset_stage1) begin
      count("factor", '{"factor_pending", "tile_pending", "tile_waiting", "job_active", "factor_bank_pending"},
            8'({factor_bank_pending, job_active, tile_waiting, tile_pending, factor_pending}));
      count("recip", '{"inverting", "recip_pending"}, 8'({recip_pending, inverting}));
      count("rhs", '{"tile_pending", "tile_waiting", "job_active", "drain_waiting", "rhs_solve_pending",
                     "rhs_drain_pending"},
            8'({rhs_drain_pending, rhs_solve_pending, drain_waiting, job_active, tile_waiting, tile_pending}));
      count("output", '{"status_pending", "!output_idle", "tile_finished", "drain_waiting", "rhs_drain_pending"},
            8'({rhs_drain_pending, drain_waiting, tile_finished, !output_idle, status_pending}));
      count("schedule", '{"factor_pending", "tile_pending", "tile_waiting", "job_active"},
            8'({job_active, tile_waiting, tile_pending, factor_pending}));
    end
  end

  final
    foreach (high[key]) $display("WAKE TERM %s high %0d alone %0d", key, high[key], alone[key]);

endmodule

bind trsm_tile wake_terms u_wake_terms (.*);
