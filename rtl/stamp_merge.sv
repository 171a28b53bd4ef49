// ============================================================================
// stamp_merge.sv : four-lane merge in entry order
// ============================================================================
module stamp_merge
  import replay_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               dir,
  input  logic                               flush,
  input  logic   [LANES-1:0]                 head_valid,
  input  entry_t [LANES-1:0]                 head_entry,
  input  logic   [LANES-1:0]                 next_valid,
  input  entry_t [LANES-1:0]                 next_entry,
  input  logic   [LANES-1:0]                 pending,
  input  logic   [LANES-1:0]                 head_error,
  output logic   [LANES-1:0]                 pop,
  output logic                               done,
  input  logic                               out_ready,
  output logic                               out_valid,
  output logic   [2:0]                       out_count,
  output entry_t [3:0]                       out_entry,
  output logic   [3:0][1:0]                  out_lane,
  output logic                               out_last
);

  localparam int KEY_W = STAMP_W + OFS_W + 2;

  // a strictly before b, oldest-first; keys are {stamp, ofs, lane}
  function automatic logic key_before(input logic [KEY_W-1:0] a, input logic [KEY_W-1:0] b);
    logic [STAMP_W-1:0] stamp_a;
    logic [STAMP_W-1:0] stamp_b;
    stamp_a = a[KEY_W-1 -: STAMP_W];
    stamp_b = b[KEY_W-1 -: STAMP_W];
    return stamp_before(stamp_a, stamp_b) |
           ((stamp_a == stamp_b) & (a[KEY_W-STAMP_W-1:0] < b[KEY_W-STAMP_W-1:0]));
  endfunction

  // --------------------------------------------------------------------------
  // lane keys and bounds
  // --------------------------------------------------------------------------
  // A lane with a head but no next bounds the others by its head's stamp, not
  // by its head's key: the entries behind a head of one lane all have later
  // stamps, so every entry of that stamp can leave. The fill offset sits
  // after every offset in the merge direction.
  logic [LANES-1:0][KEY_W-1:0] head_key;
  logic [LANES-1:0][KEY_W-1:0] bound_key;
  logic [LANES-1:0]            bound_open;
  logic [LANES-1:0]            bound_key_used;
  logic                        blocked;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_key
    assign head_key[lane]       = {head_entry[lane].stamp, head_entry[lane].ofs, 2'(lane)};
    assign bound_key[lane]      = next_valid[lane] ? {next_entry[lane].stamp, next_entry[lane].ofs, 2'(lane)}
                                                   : {head_entry[lane].stamp, {(OFS_W+2){~dir}}};
    assign bound_key_used[lane] = next_valid[lane] | (head_valid[lane] & pending[lane]);
    assign bound_open[lane]     = ~bound_key_used[lane];
  end

  // nothing leaves while any lane waits for its head or holds a bad one
  assign blocked = |(head_error | (~head_valid & pending));

  // --------------------------------------------------------------------------
  // release
  // --------------------------------------------------------------------------
  logic [LANES-1:0] release_head;

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      release_head[m] = head_valid[m] & out_ready & ~flush & ~blocked;
      for (int j = 0; j < LANES; j++) begin
        if (j != m) begin
          if (dir) begin
            release_head[m] = release_head[m] & (bound_open[j] | ~key_before(head_key[m], bound_key[j]));
          end else begin
            release_head[m] = release_head[m] & (bound_open[j] | ~key_before(bound_key[j], head_key[m]));
          end
        end
      end
    end
  end

  assign pop = release_head;

  // --------------------------------------------------------------------------
  // order of the heads
  // --------------------------------------------------------------------------
  // Released heads are always the first ones in merge order, so each head's
  // rank among the valid heads gives its output place without the release.
  logic [LANES-1:0][LANES-1:0] ahead;
  logic [LANES-1:0][1:0]       rank;

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j < m) begin
          ahead[m][j] = key_before(head_key[j], head_key[m]) ^ dir;
        end else if (j > m) begin
          ahead[m][j] = ~(key_before(head_key[m], head_key[j]) ^ dir);
        end else begin
          ahead[m][j] = 1'b0;
        end
      end
    end
    for (int m = 0; m < LANES; m++) begin
      rank[m] = '0;
      for (int j = 0; j < LANES; j++) begin
        rank[m] = rank[m] + 2'(ahead[m][j] & head_valid[j]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // output register
  // --------------------------------------------------------------------------
  entry_t [3:0]      place_entry;
  logic   [3:0][1:0] place_lane;
  logic   [2:0]      release_count;
  logic              lanes_empty_after;

  always_comb begin
    place_entry = '0;
    place_lane  = '0;
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < LANES; m++) begin
        if (head_valid[m] && rank[m] == 2'(k)) begin
          place_entry[k] = place_entry[k] | head_entry[m];
          place_lane[k]  = place_lane[k] | 2'(m);
        end
      end
    end
    release_count = '0;
    for (int m = 0; m < LANES; m++) begin
      release_count = release_count + 3'(release_head[m]);
    end
    lanes_empty_after = 1'b1;
    for (int m = 0; m < LANES; m++) begin
      lanes_empty_after = lanes_empty_after & ~pending[m] & ~next_valid[m] & (~head_valid[m] | release_head[m]);
    end
  end

  always_ff @(posedge clk) begin
    out_entry <= place_entry;
    out_lane  <= place_lane;
    out_count <= release_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= (release_head != '0);
      out_last  <= (release_head != '0) & lanes_empty_after;
    end
  end

  assign done = ~(|head_valid) & ~(|pending) & ~out_valid;

endmodule
