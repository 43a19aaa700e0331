// ============================================================================
// bp_scoreboard.sv    Voxel model and expected AXI4 writes
// ============================================================================

module bp_scoreboard #(
  parameter int NUM_ENGINES = 6
) (
  input  logic         clk,
  input  logic         write_fire,
  input  logic [39:0]  write_address,
  input  logic [31:0]  write_strobes,
  input  logic [255:0] write_data
);

  localparam int NUM_VIEWS  = 9;
  localparam int TILE_WORDS = 2304;

  typedef struct packed {
    logic [2:0]   engine;
    logic [39:0]  address;
    logic [31:0]  strobes;
    logic [255:0] data;
  } write_t;

  // --------------------------------------------------------------------------
  // Model state
  // --------------------------------------------------------------------------

  logic [63:0]  image [NUM_ENGINES][TILE_WORDS];
  bit           loaded [NUM_ENGINES][TILE_WORDS];
  logic [23:0]  steps [NUM_VIEWS];
  logic [15:0]  weights [NUM_VIEWS];
  logic [1:0]   trim;
  logic [15:0]  row_len;

  write_t       expected[$];
  write_t       predicted[$];
  int           checked         = 0;
  int           errors          = 0;
  int           zero_weight_voxels = 0;
  int           outside_samples = 0;
  bit           abandoned       = 1'b0;

  // Voxels written in each cycle, for the throughput window
  int           voxels_this_cycle;
  int           engine_voxels [NUM_ENGINES];

  initial begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      engine_voxels[e] = 0;
      for (int n = 0; n < TILE_WORDS; n++)
        loaded[e][n] = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Voxel arithmetic
  // --------------------------------------------------------------------------

  function automatic longint signed16(input logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint view_sample(input int engine, input int view, input logic [23:0] coordinate);
    int          index;
    longint      fraction;
    int          lane;
    int          word;
    logic [63:0] data;
    longint      s0;
    longint      s1;
    index = int'(coordinate[23:14]);
    fraction = longint'(coordinate[13:0]);
    if (index >= 768) begin
      outside_samples++;
      return 0;
    end
    word = (index / 3) * NUM_VIEWS + view;
    if (!loaded[engine][word]) begin
      errors++;
      $display("ERROR: scoreboard: engine %0d view %0d word %0d read before it was loaded", engine, view, index / 3);
    end
    data = image[engine][word];
    lane = index % 3;
    s0 = signed16(data[16 * lane +: 16]);
    s1 = signed16(data[16 * (lane + 1) +: 16]);
    return s0 + (((s1 - s0) * fraction + 64'sd8192) >>> 14);
  endfunction

  function automatic logic [15:0] voxel(input int engine, input logic [23:0] starts [NUM_VIEWS], input int k);
    longint samples [NUM_VIEWS];
    longint total;
    longint weight_sum;
    longint magnitude;
    for (int v = 0; v < NUM_VIEWS; v++) begin
      logic [23:0] coordinate;
      coordinate = 24'(longint'(starts[v]) + longint'(k) * longint'($signed(steps[v])));
      samples[v] = view_sample(engine, v, coordinate);
    end
    total = 0;
    weight_sum = 0;
    for (int v = 0; v < NUM_VIEWS; v++) begin
      int rank;
      rank = 0;
      for (int u = 0; u < NUM_VIEWS; u++)
        if (samples[u] < samples[v] || (samples[u] == samples[v] && u < v))
          rank++;
      if (rank >= int'(trim) && rank <= 8 - int'(trim)) begin
        total += longint'(weights[v]) * samples[v];
        weight_sum += longint'(weights[v]);
      end
    end
    if (weight_sum == 0) begin
      zero_weight_voxels++;
      return 16'd0;
    end
    magnitude = (2 * (total < 0 ? -total : total) + weight_sum) / (2 * weight_sum);
    return 16'(total < 0 ? -magnitude : magnitude);
  endfunction

  // --------------------------------------------------------------------------
  // Predictions
  // --------------------------------------------------------------------------

  task automatic load_tile_beat(input int engine, input int beat, input logic [255:0] data);
    for (int j = 0; j < 4; j++) begin
      image[engine][4 * beat + j] = data[64 * j +: 64];
      loaded[engine][4 * beat + j] = 1'b1;
    end
  endtask

  task automatic forget_tiles();
    for (int e = 0; e < NUM_ENGINES; e++)
      for (int n = 0; n < TILE_WORDS; n++)
        loaded[e][n] = 1'b0;
  endtask

  task automatic predict_row(input int engine, input logic [39:0] address, input logic [23:0] starts [NUM_VIEWS]);
    write_t beat;
    beat = '0;
    beat.engine = 3'(engine);
    for (int k = 0; k <= int'(row_len); k++) begin
      int j;
      j = k % 16;
      if (j == 0) begin
        beat.address = address + 40'(2 * k);
        beat.strobes = '0;
        beat.data = '0;
      end
      beat.data[16 * j +: 16] = voxel(engine, starts, k);
      beat.strobes[2 * j +: 2] = 2'b11;
      if (j == 15 || k == int'(row_len)) begin
        expected.push_back(beat);
        predicted.push_back(beat);
      end
    end
  endtask

  task automatic begin_job();
    predicted.delete();
    abandoned = 1'b0;
  endtask

  // Rows of an abandoned job may be cut anywhere, so the writes still due are dropped.
  task automatic abandon();
    abandoned = 1'b1;
    expected.delete();
  endtask

  // --------------------------------------------------------------------------
  // Write checks
  // --------------------------------------------------------------------------

  function automatic int voxel_count(input logic [31:0] strobes);
    int count;
    count = 0;
    for (int j = 0; j < 16; j++)
      if (strobes[2 * j])
        count++;
    return count;
  endfunction

  always @(posedge clk) begin
    voxels_this_cycle = 0;
    if (write_fire) begin
      int found;
      found = -1;
      for (int i = 0; i < expected.size(); i++) begin
        if (expected[i].address == write_address) begin
          found = i;
          break;
        end
      end
      voxels_this_cycle = voxel_count(write_strobes);
      if (found < 0) begin
        if (!abandoned) begin
          errors++;
          $display("ERROR: scoreboard: unexpected write 0x%h strobes %h", write_address, write_strobes);
        end else begin
          bit known;
          known = 1'b0;
          foreach (predicted[i])
            if (predicted[i].address == write_address && predicted[i].strobes == write_strobes &&
                ((predicted[i].data ^ write_data) & strobe_mask(write_strobes)) == '0)
              known = 1'b1;
          if (!known) begin
            errors++;
            $display("ERROR: scoreboard: write 0x%h of an abandoned job matches no predicted beat", write_address);
          end
        end
      end else begin
        write_t want;
        want = expected[found];
        for (int i = 0; i < found; i++) begin
          if (expected[i].engine == want.engine) begin
            errors++;
            $display("ERROR: scoreboard: engine %0d wrote 0x%h before 0x%h", want.engine, write_address, expected[i].address);
            break;
          end
        end
        if (want.strobes != write_strobes) begin
          errors++;
          $display("ERROR: scoreboard: write 0x%h strobes %h, expected %h", write_address, write_strobes, want.strobes);
        end else if (((want.data ^ write_data) & strobe_mask(write_strobes)) != '0) begin
          errors++;
          $display("ERROR: scoreboard: write 0x%h data\n  got      %h\n  expected %h", write_address, write_data, want.data);
        end
        engine_voxels[want.engine] += voxels_this_cycle;
        checked++;
        expected.delete(found);
      end
    end
  end

  function automatic logic [255:0] strobe_mask(input logic [31:0] strobes);
    logic [255:0] mask;
    for (int j = 0; j < 32; j++)
      mask[8 * j +: 8] = {8{strobes[j]}};
    return mask;
  endfunction

  function automatic int pending();
    return expected.size();
  endfunction

  function automatic int pending_engine(input int engine);
    int count;
    count = 0;
    foreach (expected[i])
      if (int'(expected[i].engine) == engine)
        count++;
    return count;
  endfunction

endmodule
