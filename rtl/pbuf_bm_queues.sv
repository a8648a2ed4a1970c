// Egress queues: a posted/completion queue and a non-posted queue per egress, and the pop choice
//
// The queues are linked lists through a successor table with one entry per header. Each change of
// class among the TLPs queued for an egress starts a new run, even for posted/completion and odd
// for non-posted, and each head carries its run, so the non-posted head is the older one when its
// run is lower. A request is answered by a choice in the next cycle or not at all, and the two
// cycles after a choice move the head and its run along, so that egress waits them out.
module pbuf_bm_queues
  import pbuf_pkg::*;
(
  input  logic clock,
  input  logic reset,

  input  logic                       enqueue_valid,
  input  logic [HEADER_W-1:0]        enqueue_header,
  input  logic [CHANNEL_W-1:0]       enqueue_egress,
  input  logic                       enqueue_np,

  input  logic [NUM_CHANNELS-1:0]    pop_request,
  input  logic [NUM_CHANNELS-1:0]    pop_np_allowed,

  output logic                       read_valid,
  output logic [HEADER_W-1:0]        read_header,
  output logic [CHANNEL_W-1:0]       read_egress,
  output logic                       read_np
);

  localparam int QUEUES = 2 * NUM_CHANNELS;
  localparam int QUEUE_W = CHANNEL_W + 1;

  // Two live heads are at most 2 * NUM_HEADERS - 3 runs apart, so one more bit gives the sign.
  localparam int RUN_W = HEADER_W + 2;

  logic [NUM_CHANNELS-1:0] request_seen;
  logic [NUM_CHANNELS-1:0] np_allowed_seen;
  logic [NUM_CHANNELS-1:0] picked;
  logic [NUM_CHANNELS-1:0] picked_before;

  logic [QUEUES-1:0] queue_empty;
  logic [QUEUES-1:0][HEADER_W-1:0] head;
  logic [QUEUES-1:0][HEADER_W-1:0] tail;
  logic [QUEUES-1:0][RUN_W-1:0] head_run;
  logic [NUM_CHANNELS-1:0][RUN_W-1:0] last_run;
  logic [NUM_HEADERS-1:0][HEADER_W-1:0] successor;
  logic [NUM_HEADERS-1:0] successor_jump;

  logic [NUM_CHANNELS-1:0][RUN_W-1:0] run_gap;
  logic [NUM_CHANNELS-1:0] take_np;
  logic [NUM_CHANNELS-1:0] candidates;
  logic [NUM_CHANNELS-1:0] pick;
  logic [NUM_CHANNELS-1:0] last_pick;
  logic [CHANNEL_W-1:0] pick_egress;
  logic pick_np;

  logic [QUEUE_W-1:0] read_queue;
  logic read_last;
  logic run_step;
  logic [QUEUE_W-1:0] run_step_queue;
  logic [QUEUE_W-1:0] enqueue_queue;
  logic enqueue_jump;
  logic [RUN_W-1:0] enqueue_run;
  logic enqueue_at_head;

  // Pop choice
  always_ff @(posedge clock) begin
    request_seen <= pop_request;
    np_allowed_seen <= pop_np_allowed;
  end

  always_comb begin
    for (int j = 0; j < NUM_CHANNELS; j++) begin
      run_gap[j] = head_run[2*j] - head_run[2*j+1];
      take_np[j] = !queue_empty[2*j+1] && np_allowed_seen[j] && (queue_empty[2*j] || !run_gap[j][RUN_W-1]);
      candidates[j] = request_seen[j] && !picked[j] && !picked_before[j] && (take_np[j] || !queue_empty[2*j]);
    end
  end

  pbuf_bm_rotate #(
    .WIDTH (NUM_CHANNELS)
  ) u_rotate (
    .requests (candidates),
    .last     (last_pick),
    .pick     (pick)
  );

  always_comb begin
    pick_egress = '0;
    pick_np = 1'b0;
    for (int j = 0; j < NUM_CHANNELS; j++) begin
      pick_egress = pick_egress | (pick[j] ? CHANNEL_W'(j) : '0);
      pick_np = pick_np | (pick[j] & take_np[j]);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
      picked <= '0;
      picked_before <= '0;
      last_pick <= NUM_CHANNELS'(1) << (NUM_CHANNELS - 1);
    end else begin
      read_valid <= |pick;
      picked <= pick;
      picked_before <= picked;
      if (|pick)
        last_pick <= pick;
    end
  end

  always_ff @(posedge clock) begin
    read_egress <= pick_egress;
    read_np <= pick_np;
    read_header <= head[{pick_egress, pick_np}];
  end

  // Head update of the popped queue and enqueue of a stored TLP
  assign read_queue = {read_egress, read_np};
  assign read_last = tail[read_queue] == read_header;
  assign enqueue_queue = {enqueue_egress, enqueue_np};
  assign enqueue_jump = last_run[enqueue_egress][0] != enqueue_np;
  assign enqueue_run = last_run[enqueue_egress] + RUN_W'(enqueue_jump);
  assign enqueue_at_head = queue_empty[enqueue_queue] || (read_valid && read_last && read_queue == enqueue_queue);

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_empty <= '1;
      last_run <= '0;
      run_step <= 1'b0;
    end else begin
      run_step <= read_valid && !read_last && successor_jump[read_header];
      if (read_valid && read_last)
        queue_empty[read_queue] <= 1'b1;
      if (enqueue_valid) begin
        queue_empty[enqueue_queue] <= 1'b0;
        last_run[enqueue_egress] <= enqueue_run;
      end
    end
  end

  always_ff @(posedge clock) begin
    run_step_queue <= read_queue;
    if (run_step)
      head_run[run_step_queue] <= head_run[run_step_queue] + RUN_W'(2);
    if (read_valid && !read_last)
      head[read_queue] <= successor[read_header];
    if (enqueue_valid) begin
      tail[enqueue_queue] <= enqueue_header;
      if (enqueue_at_head) begin
        head[enqueue_queue] <= enqueue_header;
        head_run[enqueue_queue] <= enqueue_run;
      end else begin
        successor[tail[enqueue_queue]] <= enqueue_header;
        successor_jump[tail[enqueue_queue]] <= enqueue_jump;
      end
    end
  end

  step_before_choice: assert property (@(posedge clock) disable iff (reset !== 1'b0)
    run_step |-> picked_before[run_step_queue[QUEUE_W-1:1]]);

  step_meets_enqueue: assert property (@(posedge clock) disable iff (reset !== 1'b0)
    run_step && enqueue_valid |-> !(enqueue_at_head && enqueue_queue == run_step_queue));

endmodule
