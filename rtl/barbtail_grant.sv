// Completion pickers and completion registers of the six cores.
module barbtail_grant
  import barbtail_pkg::*;
#(
  parameter int ENTRIES = 32,
  parameter int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                           north_clk,       // cores 0 to 2
  input  logic                           south_clk,       // cores 3 to 5
  input  logic                           rst_n,

  input  logic [ENTRIES-1:0]             due_final,
  input  logic [ENTRIES-1:0]             due_once,
  input  logic [ENTRIES-1:0]             pending,
  input  logic [ENTRIES-1:0][CORES-1:0]  entry_core_select,
  input  logic [ENTRIES-1:0][11:0]       entry_completion,
  output logic [ENTRIES-1:0]             grant_taken,
  output logic [CORES-1:0]               final_taken,

  output logic [CORES-1:0]               cpl_valid,
  output logic [CORES-1:0][11:0]         cpl_data,
  output logic [CORES-1:0]               active
);

  logic [CORES-1:0][ENTRIES-1:0] port_grant;

  for (genvar p = 0; p < CORES; p++) begin : g_port
    logic                   port_clk;
    logic [ENTRIES-1:0]     final_request;
    logic [ENTRIES-1:0]     once_request;
    logic [ENTRIES-1:0]     port_member;
    logic                   final_group;
    logic [INDEX_WIDTH-1:0] final_last;
    logic [INDEX_WIDTH-1:0] once_last;
    logic                   found;
    logic [INDEX_WIDTH-1:0] index;
    logic                   completion_valid;
    logic [11:0]            completion;
    logic [11:0]            chosen;

    assign port_clk = (p < CORES / 2) ? north_clk : south_clk;

    always_comb begin
      for (int j = 0; j < ENTRIES; j++) begin
        final_request[j] = due_final[j] & entry_core_select[j][p];
        once_request[j] = due_once[j] & entry_core_select[j][p];
        port_member[j] = entry_core_select[j][p];
      end
    end

    // PICK
    // Grants that fell due at a final acknowledge go first, each group in its own round robin.
    assign final_group = |final_request;

    barbtail_rr_arbiter #(
      .WIDTH       (ENTRIES),
      .INDEX_WIDTH (INDEX_WIDTH)
    ) u_pick (
      .request (final_group ? final_request : once_request),
      .last    (final_group ? final_last : once_last),
      .found   (found),
      .grant   (port_grant[p]),
      .index   (index)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        final_last <= INDEX_WIDTH'(ENTRIES - 1);
        once_last <= INDEX_WIDTH'(ENTRIES - 1);
      end else if (found) begin
        if (final_group) begin
          final_last <= index;
        end else begin
          once_last <= index;
        end
      end
    end

    // The data is selected by the one-hot grant, so the index encoder stays off this path.
    always_comb begin
      chosen = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (port_grant[p][j]) begin
          chosen = chosen | entry_completion[j];
        end
      end
    end

    // COMPLETION REGISTER
    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        completion_valid <= 1'b0;
        completion <= '0;
      end else begin
        completion_valid <= found;
        if (found) begin
          completion <= chosen;
        end
      end
    end

    assign final_taken[p] = found & final_group;
    assign cpl_valid[p] = completion_valid;
    assign cpl_data[p] = completion;
    // The enable is taken from the pending bits, which settle early in the cycle.
    assign active[p] = |(pending & port_member) | completion_valid;
  end

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      grant_taken[j] = 1'b0;
      for (int p = 0; p < CORES; p++) begin
        grant_taken[j] = grant_taken[j] | port_grant[p][j];
      end
    end
  end

endmodule
