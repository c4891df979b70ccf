// AXI4 read subordinate serving the DRAM image, with protocol and phase checks
`timescale 1ns/1ps

module fse_tb_axi (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         half_edge,
  input  logic         last_half,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arid,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic [3:0]   rid
);

  import fse_tb_pkg::*;

  localparam realtime DRIVE_DELAY = 0.02;

  // Settings, changed by the test
  int latency_min = 6;
  int latency_max = 30;
  int gap_percent = 20;
  int arready_percent = 70;
  bit interleave = 1;
  bit hold_arready = 0;
  bit grant_next = 0;
  logic [31:0] seed = 0;
  stream_t streams[NUM_STREAMS];
  bit frame_open = 0;
  realtime frame_open_time = 0;
  int error_beats = 0;
  int stray_id = -1;

  // Results
  int errors = 0;
  realtime first_read_time = 0;
  int bursts = 0;
  int beats = 0;
  int error_beats_sent = 0;
  int stray_beats_sent = 0;
  int unsigned random_state = 7;
  bit ar_seen = 0;

  // Outstanding bursts by ID
  bit          open_burst[16];
  logic [39:0] burst_address[16];
  int          burst_left[16];
  longint      burst_ready[16];
  longint      half_cycles = 0;
  int          current = -1;
  bit          beat_taken = 0;

  // Port samples from the middle of the previous core cycle
  logic        sample_arvalid;
  logic [39:0] sample_araddr;
  logic [7:0]  sample_arlen;
  logic [2:0]  sample_arsize;
  logic [1:0]  sample_arburst;
  logic [3:0]  sample_arid;
  logic [3:0]  sample_arcache;
  logic [2:0]  sample_arprot;
  logic        sample_rready;
  logic [63:0] previous_ports;
  logic [63:0] ports_now;
  bit          reset_fell = 0;
  bit          reset_low = 0;
  int          reset_settle = 0;
  bit          reset_seen = 0;
  bit          checking = 0;
  longint      rready_from = 0;
  longint      cycles = 0;

  initial begin
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
    rid = '0;
    sample_arvalid = 0;
    sample_rready = 0;
    previous_ports = '0;
    for (int i = 0; i < 16; i++) begin
      open_burst[i] = 0;
      burst_left[i] = 0;
      burst_ready[i] = 0;
      burst_address[i] = '0;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns axi: %s", $realtime, message);
  endtask

  function automatic int outstanding();
    int count = 0;
    for (int i = 0; i < 16; i++)
      count += int'(open_burst[i]);
    return count;
  endfunction

  // ARESETn is rst_core_n: every burst is dropped at once
  always @(negedge rst_core_n) begin
    reset_fell = 1;
    rvalid = 0;
    current = -1;
    for (int i = 0; i < 16; i++)
      open_burst[i] = 0;
  end

  // Sample the manager's outputs mid-cycle and check that they change only at half edges
  // This process reads rst_core_n itself, because the bench may move the reset exactly at a
  // falling clk_core edge, where a process on the reset's own edge could run before or after it.
  // Checks start at the first reset release, and the two samples after a reset falls are exempt
  // while the forced outputs settle.
  always @(negedge clk_core) begin
    bit reset_now;
    cycles++;
    reset_now = rst_core_n !== 1'b1;
    if (reset_fell || (reset_now && !reset_low))
      reset_settle = 2;
    if (reset_now) begin
      rready_from = cycles + 12;
      reset_seen = 1;
    end else if (reset_seen) begin
      checking = 1;
    end
    sample_arvalid = arvalid;
    sample_araddr = araddr;
    sample_arlen = arlen;
    sample_arsize = arsize;
    sample_arburst = arburst;
    sample_arid = arid;
    sample_arcache = arcache;
    sample_arprot = arprot;
    sample_rready = rready;
    ports_now = {sample_arvalid, sample_araddr, sample_arlen, sample_arsize, sample_arburst,
                 sample_arid, sample_arcache, sample_arprot, sample_rready};
    if (checking && reset_settle == 0 && !last_half && ports_now !== previous_ports)
      fail($sformatf("AXI manager outputs changed off the neighbours' half edge (arvalid %b rready %b)",
                     sample_arvalid, sample_rready));
    if (checking && !reset_now && cycles > rready_from && sample_rready !== 1'b1)
      fail("rready low out of reset");
    if ($isunknown(ports_now) && checking)
      fail("unknown value on the AXI manager outputs");
    previous_ports = ports_now;
    reset_low = reset_now;
    reset_fell = 0;
    if (reset_settle > 0)
      reset_settle--;
  end

  task automatic accept_address();
    int id = int'(sample_arid);
    longint offset;
    if (outstanding() == 0 && first_read_time < frame_open_time)
      first_read_time = $realtime;
    bursts++;
    if (!frame_open)
      fail($sformatf("read of 0x%010x (ID %0d) outside a frame", sample_araddr, id));
    if (sample_arsize !== 3'd4 || sample_arburst !== 2'b01 || sample_arcache !== 4'b0011 || sample_arprot !== 3'b000)
      fail($sformatf("AR attributes size %0d burst %b cache %b prot %b", sample_arsize, sample_arburst,
                     sample_arcache, sample_arprot));
    if (id >= NUM_STREAMS)
      fail($sformatf("arid %0d is not a stream number", id));
    if (open_burst[id])
      fail($sformatf("second burst on ID %0d while one is outstanding", id));
    if (sample_araddr[3:0] != 0)
      fail($sformatf("araddr 0x%010x not aligned to 16 bytes", sample_araddr));
    if (int'(sample_araddr[11:0]) + (int'(sample_arlen) + 1) * 16 > 4096)
      fail($sformatf("burst 0x%010x length %0d crosses a 4 KB page", sample_araddr, sample_arlen + 1));
    if (id < NUM_STREAMS) begin
      offset = longint'(sample_araddr) - longint'(streams[id].address);
      if (offset < 0 || offset % streams[id].pitch_bytes != 0 || offset / streams[id].pitch_bytes >= streams[id].rows)
        fail($sformatf("ID %0d address 0x%010x is no row of its image (row 0 at 0x%010x)", id, sample_araddr,
                       streams[id].address));
      else if (int'(sample_arlen) + 1 != streams[id].beats)
        fail($sformatf("ID %0d row burst of %0d beats, expected %0d", id, sample_arlen + 1, streams[id].beats));
    end
    open_burst[id[3:0]] = 1;
    burst_address[id[3:0]] = sample_araddr;
    burst_left[id[3:0]] = int'(sample_arlen) + 1;
    burst_ready[id[3:0]] = half_cycles + longint'(random_range(random_state, latency_min, latency_max));
  endtask

  function automatic int pick_burst();
    int candidates[$];
    if (!interleave && current >= 0 && open_burst[current] && burst_ready[current] <= half_cycles)
      return current;
    for (int i = 0; i < 16; i++)
      if (open_burst[i] && burst_ready[i] <= half_cycles)
        candidates.push_back(i);
    if (candidates.size() == 0)
      return -1;
    return candidates[next_random(random_state) % candidates.size()];
  endfunction

  // Handshakes at neighbour half edges, then the next outputs
  always @(posedge clk_core) begin
    if (half_edge) begin
      half_cycles++;
      if (rst_core_n !== 1'b1) begin
        if (arvalid !== 1'b0 || rready !== 1'b0)
          fail($sformatf("arvalid %b rready %b at a half edge during rst_core_n", arvalid, rready));
        #(DRIVE_DELAY);
        rvalid = 0;
        arready = 1'(next_random(random_state) % 2);
      end else begin
        // Handshakes of this edge
        if (sample_arvalid && arready)
          accept_address();
        if (rvalid && sample_rready) begin
          int id;
          id = int'(rid);
          beats++;
          if (id < 16 && open_burst[id] && !(stray_id == id)) begin
            burst_left[id]--;
            burst_address[id] += 40'd16;
            if (burst_left[id] == 0)
              open_burst[id] = 0;
          end
          if (stray_id == id)
            stray_id = -1;
          beat_taken = 1;
        end
        ar_seen = sample_arvalid;

        #(DRIVE_DELAY);
        if (beat_taken)
          rvalid = 0;
        beat_taken = 0;
        if (rst_core_n === 1'b1) begin
          // Address channel
          if (hold_arready) begin
            arready = grant_next;
            grant_next = 0;
          end else begin
            arready = int'(next_random(random_state) % 100) < arready_percent;
          end

          // Data channel: a beat not taken stays as it is
          if (!rvalid) begin
            int id;
            if (stray_id >= 0 && !open_burst[stray_id]) begin
              rvalid = 1;
              rid = 4'(stray_id);
              rdata = dram_beat(40'h0, seed);
              rresp = 2'b00;
              rlast = 1;
              arready = 0;
              stray_beats_sent++;
            end else if (int'(next_random(random_state) % 100) >= gap_percent) begin
              id = pick_burst();
              if (id >= 0) begin
                current = id;
                rvalid = 1;
                rid = 4'(id);
                rdata = dram_beat(burst_address[id], seed);
                rlast = burst_left[id] == 1;
                rresp = 2'b00;
                if (error_beats > 0) begin
                  rresp = error_beats[0] ? 2'b10 : 2'b11;
                  error_beats--;
                  error_beats_sent++;
                end
              end
            end
          end
        end
      end
    end
  end

endmodule
