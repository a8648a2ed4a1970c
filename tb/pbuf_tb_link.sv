// Link layer of one ingress channel: credits, framing and back-to-back beats
`timescale 1ns/1ps

module pbuf_tb_link #(
  parameter int CHANNEL = 0
) (
  input  logic         rx_clock,
  input  logic         core_clock,
  input  logic         rx_reset_n,
  input  logic         core_reset_n,
  output logic [255:0] rx_data,
  output logic [15:0]  rx_frame,
  input  logic [2:0]   hdr_grant,
  input  logic [2:0]   chunk_grant
);

  import pbuf_pkg::*;
  import pbuf_model_pkg::*;

  pbuf_tlp current;
  int beat_index;
  bit aborting;
  int copy_length;
  int core_reset_edges;
  longint beats_sent;

  initial begin
    rx_data = '0;
    rx_frame = '0;
  end

  // Credit grants, sampled in mid-cycle
  always @(negedge core_clock) begin
    bit [2:0] headers;
    bit [2:0] chunks;
    if (bench_model != null) begin
      bench_model.now = $realtime;
      for (int k = 0; k < 3; k++) begin
        headers[k] = hdr_grant[k] === 1'b1;
        chunks[k] = chunk_grant[k] === 1'b1;
      end

      if (!core_reset_n)
        core_reset_edges++;
      else
        core_reset_edges = 0;

      if (core_reset_n && core_reset_edges == 0 && ($isunknown(hdr_grant) || $isunknown(chunk_grant))
          && !bench_model.link_in_reset[CHANNEL])
        bench_model.error($sformatf("credit grant of channel %0d is unknown", CHANNEL));
      if (core_reset_edges > 4 && (hdr_grant !== 3'b000 || chunk_grant !== 3'b000))
        bench_model.error($sformatf("credit grant to channel %0d during core reset", CHANNEL));

      if (rx_reset_n && core_reset_n)
        bench_model.credit_grant(CHANNEL, headers, chunks);
    end
  end

  task automatic drive_idle(bit junk);
    bit [255:0] data;
    bit [15:0] frame;
    data = '0;
    frame = '0;
    if (junk) begin
      for (int k = 0; k < 8; k++)
        data[32 * k +: 32] = bench_model.random.next();
      frame = 16'(bench_model.random.next());
      frame[IF_VALID] = 1'b0;
    end
    rx_data = data;
    rx_frame = frame;
  endtask

  // A valid beat outside any TLP, counted as malformed
  task automatic drive_stray();
    bit [255:0] data;
    bit [15:0] frame;
    data = {8{32'(bench_model.link_strays[CHANNEL]) ^ 32'h5A5A_0000}};
    frame = '0;
    frame[IF_VALID] = 1'b1;
    frame[IF_EOP] = bench_model.link_strays[CHANNEL] % 3 == 0;
    frame[IF_END_DW +: 3] = 3'(bench_model.link_strays[CHANNEL]);
    frame[IF_PAR +: 4] = word_parity(data);
    rx_data = data;
    rx_frame = frame;
    bench_model.link_strays[CHANNEL]--;
    bench_model.stray_count[CHANNEL]++;
    beats_sent++;
  endtask

  // Beats change in mid-cycle, half a period from each capture edge
  always @(negedge rx_clock) begin
    if (bench_model != null)
      bench_model.now = $realtime;
    if (bench_model != null && bench_model.measuring)
      bench_model.cycles_measured++;
    if (bench_model == null) begin
      drive_idle(1'b0);
    end else if (!rx_reset_n || (!core_reset_n && !bench_model.link_rogue[CHANNEL])) begin
      if (current != null) begin
        bench_model.cut_by_reset(current);
        current = null;
      end
      if (bench_model != null)
        bench_model.link_busy[CHANNEL] = 1'b0;
      drive_idle(1'b0);
    end else if (current == null && bench_model.link_strays[CHANNEL] > 0) begin
      drive_stray();
    end else begin
      if (current == null) begin
        current = bench_model.pick(CHANNEL);
        bench_model.link_busy[CHANNEL] = current != null;
        beat_index = 0;
        aborting = 1'b0;
      end

      if (current == null) begin
        drive_idle(bench_model.link_junk_fields);
      end else if (bench_model.link_gap_percent[CHANNEL] > 0 && bench_model.random.chance(bench_model.link_gap_percent[CHANNEL])) begin
        drive_idle(bench_model.link_junk_fields);
      end else begin
        if (beat_index == 0) begin
          bench_model.on_sop(current);
          aborting = current.aborts_left > 0;
          copy_length = aborting && current.copy_beats.size() > 0 ? current.copy_beats[0] : 0;
        end
        if (copy_length > 0) begin
          rx_data = current.copy_data[beat_index];
          rx_frame = current.copy_frame[beat_index];
        end else begin
          rx_data = current.beat_data[beat_index];
          rx_frame = current.beat_frame[beat_index];
        end
        if (aborting && rx_frame[IF_EOP])
          rx_frame[IF_ABORT] = 1'b1;
        beats_sent++;
        if (bench_model.measuring)
          bench_model.beats_measured++;
        beat_index++;

        if (beat_index == (copy_length > 0 ? copy_length : current.beat_data.size())) begin
          bench_model.on_eop(current, aborting);
          if (copy_length > 0) begin
            void'(current.copy_beats.pop_front());
            repeat (copy_length) begin
              void'(current.copy_data.pop_front());
              void'(current.copy_frame.pop_front());
            end
            copy_length = 0;
          end
          if (aborting && current.replay_behind > 0) begin
            current.aborts_left--;
            if (bench_model.link_queue[CHANNEL].size() > current.replay_behind)
              bench_model.link_queue[CHANNEL].insert(current.replay_behind, current);
            else
              bench_model.link_queue[CHANNEL].push_back(current);
            current = null;
            bench_model.link_busy[CHANNEL] = 1'b0;
          end else if (aborting) begin
            current.aborts_left--;
            beat_index = 0;
          end else begin
            current = null;
            bench_model.link_busy[CHANNEL] = 1'b0;
          end
        end
      end
    end
  end

endmodule
