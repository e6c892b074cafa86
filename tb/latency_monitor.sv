// Per-slice latency from an access to its first request, measured at the top's ports.
module latency_monitor
  import lpf_model_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic [7:0]   slice_valid,
  input logic [511:0] slice_data,
  input logic [1:0]   req_valid,
  input logic [1:0]   req_ready,
  input logic [95:0]  req_data
);

  typedef struct {
    int     number;
    longint sampled;
  } pending_t;

  longint      edges = 0;             // rising edges of clk so far
  longint      released = -1;         // edge that first sampled rst_n high
  bit          reset_last = 0;
  bit          scan_seen = 0;
  logic [1:0]  ready_sample = '0;
  bit          previous_valid [2] = '{0, 0};
  logic [43:0] last_line [longint];   // per slice and PC
  pending_t    pending [logic [47:0]];  // keyed by {line, pid} of the expected request
  int          measured [SLICES];
  int          worst [SLICES];
  int          excused = 0;

  initial begin
    foreach (measured[number]) begin
      measured[number] = 0;
      worst[number]    = 0;
    end
  end

  // ACCESSES
  // The first request expected from an access is the line after it, one trained stride on. Accesses inside the drain
  // window after a core reset are left out, because no grant can be made there.
  always @(posedge clk) begin
    edges = edges + 1;
    if (rst_n && !reset_last)
      released = edges;
    if (!rst_n) begin
      released = -1;
      last_line.delete();
      pending.delete();
    end
    reset_last   = rst_n;
    ready_sample = req_ready;
    if (scan_en)
      scan_seen = 1;

    for (int number = 0; number < SLICES; number++)
      if (slice_valid[number] && released >= 0) begin
        access_t     access;
        longint      key;
        logic [43:0] next;
        access = access_t'(slice_data[64 * number +: 64]);
        key    = longint'(number) * 16384 + longint'(access.pc);
        if (last_line.exists(key)) begin
          next = access.line + (access.line - last_line[key]);
          if (edges - released >= longint'(register_default(REG_DRAIN)))
            pending[{next, access.pid}] = '{number, edges};
          else
            excused++;
        end
        last_line[key] = access.line;
      end
  end

  // REQUESTS
  // A request is new when its port was idle or was taken at the last edge, as the mesh stop sees it
  always @(negedge clk) begin
    for (int port = 0; port < 2; port++) begin
      bit          valid;
      logic [47:0] data;
      valid = req_valid[port];
      data  = req_data[48 * port +: 48];
      if (valid && (!previous_valid[port] || ready_sample[port]) && pending.exists(data)) begin
        pending_t origin;
        int       latency;
        origin  = pending[data];
        latency = int'(edges - origin.sampled);
        measured[origin.number]++;
        if (latency > worst[origin.number])
          worst[origin.number] = latency;
        pending.delete(data);
      end
      previous_valid[port] = valid;
    end
  end

  final begin
    for (int number = 0; number < SLICES; number++)
      if (measured[number] > 0)
        $display("LATENCY SLICE %0d ROW %0d REQUESTS %0d CYCLES %0d", number, number / 2, measured[number],
                 worst[number]);
      else
        $display("LATENCY SLICE %0d ROW %0d REQUESTS 0 CYCLES none", number, number / 2);
    $display("LATENCY ACCESSES IN DRAIN WINDOW %0d", excused);
    $display("LATENCY SCAN_EN %0s", scan_seen ? "asserted" : "low");
  end

endmodule

bind lpf_top_tb latency_monitor monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .scan_en     (scan_en),
  .slice_valid (slice_valid),
  .slice_data  (slice_data),
  .req_valid   (req_valid),
  .req_ready   (req_ready),
  .req_data    (req_data)
);
