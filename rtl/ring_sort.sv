module ring_sort (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,
  input  logic              in_valid,
  input  logic [1:0]        in_group,
  input  logic [4:0]        in_ring,
  input  logic              in_last,
  input  logic [15:0][15:0] in_bins,
  output logic              out_valid,
  output logic [1:0]        out_group,
  output logic [4:0]        out_ring,
  output logic              out_last,
  output logic [15:0][15:0] out_sorted
);

  localparam int LANES = 16;
  localparam int LAYERS = 10;
  localparam int STAGES = 5;

  // batcher odd-even merge sort, merge size and compare distance of each layer
  function automatic int layer_span(input int layer);
    int span;
    int distance;
    int index;
    index = 0;
    layer_span = 1;
    for (span = 1; span < LANES; span = 2 * span) begin
      for (distance = span; distance >= 1; distance = distance / 2) begin
        if (index == layer) begin
          layer_span = span;
        end
        index++;
      end
    end
  endfunction

  function automatic int layer_distance(input int layer);
    int span;
    int distance;
    int index;
    index = 0;
    layer_distance = 1;
    for (span = 1; span < LANES; span = 2 * span) begin
      for (distance = span; distance >= 1; distance = distance / 2) begin
        if (index == layer) begin
          layer_distance = distance;
        end
        index++;
      end
    end
  endfunction

  // lane that meets the given lane in a compare-exchange, or the lane itself
  function automatic int partner_lane(input int layer, input int lane);
    int span;
    int distance;
    int low;
    int high;
    span = layer_span(layer);
    distance = layer_distance(layer);
    partner_lane = lane;
    for (int base = distance % span; base + distance < LANES; base += 2 * distance) begin
      for (int offset = 0; offset < distance; offset++) begin
        low = base + offset;
        high = low + distance;
        if (high < LANES && (low / (2 * span)) == (high / (2 * span))) begin
          if (lane == low) begin
            partner_lane = high;
          end
          if (lane == high) begin
            partner_lane = low;
          end
        end
      end
    end
  endfunction

  // a register follows layers 2, 4, 6, 8 and 10: two compare-exchange layers a stage, so that
  // a stage fits the 833 ps period of the 1.2 GHz grade (three a stage took about 750 ps)
  function automatic bit registered_layer(input int layer);
    registered_layer = (layer % 2 == 1);
  endfunction

  logic                   sort_clk;
  logic                   sort_enable;
  logic [STAGES - 1:0]    valid_q;
  logic [STAGES - 1:0][1:0] group_q;
  logic [STAGES - 1:0][4:0] ring_q;
  logic [STAGES - 1:0]    last_q;

  assign sort_enable = in_valid | (|valid_q) | reset;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (sort_enable),
    .test_enable (test_enable),
    .gated_clk   (sort_clk)
  );

  // compare-exchange network
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    logic [15:0][15:0] layer_input;
    logic [15:0][15:0] exchanged;
    logic [15:0][15:0] layer_output;

    if (layer == 0) begin : g_first
      assign layer_input = in_bins;
    end else begin : g_next
      assign layer_input = g_layer[layer - 1].layer_output;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int PARTNER = partner_lane(layer, lane);

      if (PARTNER == lane) begin : g_pass
        assign exchanged[lane] = layer_input[lane];
      end else begin : g_exchange
        localparam int LOW = (lane < PARTNER) ? lane : PARTNER;
        localparam int HIGH = (lane < PARTNER) ? PARTNER : lane;
        logic swap;

        assign swap = layer_input[LOW] > layer_input[HIGH];

        if (lane == LOW) begin : g_min
          assign exchanged[lane] = swap ? layer_input[HIGH] : layer_input[LOW];
        end else begin : g_max
          assign exchanged[lane] = swap ? layer_input[LOW] : layer_input[HIGH];
        end
      end
    end

    if (registered_layer(layer)) begin : g_register
      always_ff @(posedge sort_clk) begin
        layer_output <= exchanged;
      end
    end else begin : g_wire
      assign layer_output = exchanged;
    end
  end

  // ring tags
  always_ff @(posedge sort_clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES - 2:0], in_valid};
    end
  end

  always_ff @(posedge sort_clk) begin
    group_q <= {group_q[STAGES - 2:0], in_group};
    ring_q <= {ring_q[STAGES - 2:0], in_ring};
    last_q <= {last_q[STAGES - 2:0], in_last};
  end

  assign out_valid = valid_q[STAGES - 1];
  assign out_group = group_q[STAGES - 1];
  assign out_ring = ring_q[STAGES - 1];
  assign out_last = last_q[STAGES - 1];
  assign out_sorted = g_layer[LAYERS - 1].layer_output;

endmodule
