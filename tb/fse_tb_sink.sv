// Display sink: drives pix_ready and checks every quad against the expected frames
`timescale 1ns/1ps

module fse_tb_sink (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         quarter_edge,
  input  logic         last_quarter,
  input  longint       core_cycles,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [119:0] pix_data,
  input  logic         pix_sof,
  input  logic         pix_eol
);

  import fse_tb_pkg::*;

  localparam realtime DRIVE_DELAY = 0.02;

  // Ready patterns
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 50;
  int row_stall_percent = 0;
  int row_stall_min = 0;
  int row_stall_max = 0;
  bit ready_off = 0;

  // Expected frames
  logic [123:0] expected[MAX_EXP_WORDS];
  int frame_start[MAX_FRAMES];
  int frame_quads[MAX_FRAMES];
  int frames_in_file = 0;
  int frames_known = 0;
  int words_used = 0;

  // Frame in progress
  bit     active = 0;
  int     frame = -1;
  int     quad = 0;
  bit     done = 0;
  bit     recording = 0;
  int     row_quads = 1;
  longint first_cycle = 0;
  longint last_cycle = 0;
  realtime first_time = 0;
  realtime last_time = 0;
  int     quads_total = 0;
  int     errors = 0;
  int     mismatches = 0;
  int unsigned random_state = 11;
  event   accepted;

  // Samples and the hold rule
  logic         sample_valid;
  logic [119:0] sample_data;
  logic         sample_sof;
  logic         sample_eol;
  logic [122:0] previous_ports;
  logic [122:0] ports_now;
  bit           holding = 0;
  logic [122:0] held_ports;
  bit           reset_fell = 0;
  bit           reset_low = 0;
  int           reset_settle = 0;
  bit           checking = 0;
  int           stall_left = 0;

  initial begin
    pix_ready = 0;
    sample_valid = 0;
    sample_data = '0;
    sample_sof = 0;
    sample_eol = 0;
    previous_ports = '0;
    held_ports = '0;
    for (int i = 0; i < MAX_FRAMES; i++) begin
      frame_start[i] = 0;
      frame_quads[i] = 0;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns sink: %s", $realtime, message);
  endtask

  task automatic load(input string path);
    int index;
    for (int i = 0; i < MAX_EXP_WORDS; i++)
      expected[i] = {EXP_END, 122'h0};
    $readmemh(path, expected);
    index = 0;
    frames_in_file = 0;
    while (index < MAX_EXP_WORDS && expected[index][123:122] == EXP_FRAME) begin
      frame_quads[frames_in_file] = int'(expected[index][31:0]);
      frame_start[frames_in_file] = index + 1;
      index += frame_quads[frames_in_file] + 1;
      frames_in_file++;
    end
    if (index >= MAX_EXP_WORDS || expected[index][123:122] != EXP_END)
      fail($sformatf("%s is not a complete list of frames", path));
    frames_known = frames_in_file;
    words_used = index + 1;
  endtask

  // Take the next frame's quads as they come and keep them as a new expected frame, for a
  // frame whose pixels the case file does not hold
  task automatic record_frame(input int quads, input int quads_per_row, output int index);
    index = frames_known;
    if (index >= MAX_FRAMES || words_used + quads > MAX_EXP_WORDS) begin
      fail($sformatf("no room to record a frame of %0d quads", quads));
      return;
    end
    frame_start[index] = words_used;
    frame_quads[index] = quads;
    words_used += quads;
    frames_known++;
    row_quads = quads_per_row;
    expect_frame(index);
    recording = 1;
  endtask

  // Start checking expected frame number index
  task automatic expect_frame(input int index);
    if (active && !done)
      fail($sformatf("frame %0d still open at quad %0d of %0d", frame, quad, frame_quads[frame]));
    if (index >= frames_known)
      fail($sformatf("no expected data for frame %0d", index));
    frame = index;
    quad = 0;
    done = 0;
    active = 1;
    recording = 0;
  endtask

  // A core reset ends the frame early
  task automatic abort();
    active = 0;
    done = 0;
  endtask

  always @(negedge rst_core_n) begin
    reset_fell = 1;
    holding = 0;
  end

  // Mid-cycle samples, the phase of every change and the hold rule
  // As in the AXI subordinate, the sampler reads the reset level itself and exempts the two
  // samples after the reset falls.
  always @(negedge clk_core) begin
    bit reset_now;
    reset_now = rst_core_n !== 1'b1;
    if (reset_fell || (reset_now && !reset_low))
      reset_settle = 2;
    if (!reset_now && reset_low)
      checking = 1;
    sample_valid = pix_valid;
    sample_data = pix_data;
    sample_sof = pix_sof;
    sample_eol = pix_eol;
    ports_now = {sample_valid, sample_sof, sample_eol, sample_data};
    if (checking && reset_settle == 0 && !last_quarter && ports_now !== previous_ports)
      fail($sformatf("pixel stream changed off the neighbours' quarter edge (valid %b)", sample_valid));
    if (holding && reset_settle == 0 && ports_now !== held_ports)
      fail($sformatf("pixel stream changed while stalled: valid %b sof %b eol %b data %030x, held %030x",
                     sample_valid, sample_sof, sample_eol, sample_data, held_ports[119:0]));
    previous_ports = ports_now;
    reset_low = reset_now;
    reset_fell = 0;
    if (reset_settle > 0)
      reset_settle--;
  end

  task automatic accept();
    logic [123:0] word;
    quads_total++;
    if (!active || done) begin
      fail($sformatf("quad outside a frame: sof %b eol %b data %030x", sample_sof, sample_eol, sample_data));
      return;
    end
    if (recording)
      expected[frame_start[frame] + quad] = {EXP_QUAD, 1'((quad + 1) % row_quads == 0), 1'(quad == 0), sample_data};
    word = expected[frame_start[frame] + quad];
    if (quad == 0) begin
      first_cycle = core_cycles;
      first_time = $realtime;
    end
    if (sample_data !== word[119:0] || sample_sof !== word[120] || sample_eol !== word[121]) begin
      mismatches++;
      fail($sformatf("frame %0d quad %0d: got sof %b eol %b data %030x, expected sof %b eol %b data %030x",
                     frame, quad, sample_sof, sample_eol, sample_data, word[120], word[121], word[119:0]));
    end
    quad++;
    -> accepted;
    last_cycle = core_cycles;
    last_time = $realtime;
    if (quad == frame_quads[frame])
      done = 1;
  endtask

  function automatic bit next_ready();
    if (ready_off)
      return 0;
    if (stall_left > 0) begin
      stall_left--;
      return 0;
    end
    if (row_stall_percent > 0 && sample_valid && sample_eol &&
        int'(next_random(random_state) % 100) < row_stall_percent) begin
      stall_left = int'(random_range(random_state, row_stall_min, row_stall_max));
      return 0;
    end
    case (ready_mode)
      READY_RANDOM: return int'(next_random(random_state) % 100) < ready_percent;
      READY_TOGGLE: return !pix_ready || next_random(random_state) % 4 == 0;
      default: return 1;
    endcase
  endfunction

  // Transfers at neighbour quarter edges
  always @(posedge clk_core) begin
    if (quarter_edge) begin
      if (rst_core_n !== 1'b1) begin
        if (pix_valid !== 1'b0)
          fail("pix_valid high at a quarter edge during rst_core_n");
      end else if (sample_valid && pix_ready) begin
        accept();
        holding = 0;
      end else begin
        holding = sample_valid && checking;
        held_ports = {sample_valid, sample_sof, sample_eol, sample_data};
      end
      #(DRIVE_DELAY);
      pix_ready = next_ready();
    end
  end

  // Pixels per thousand core cycles from the first accepted quad of the frame to the last
  function automatic longint pixels_per_kcycle();
    if (last_cycle <= first_cycle)
      return 0;
    return longint'(frame_quads[frame]) * 4 * 1000 / (last_cycle - first_cycle);
  endfunction

endmodule
