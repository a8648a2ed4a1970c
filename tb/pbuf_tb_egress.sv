// One egress port: ready and np_stall, beat collection and handshake checks
`timescale 1ns/1ps

module pbuf_tb_egress #(
  parameter int EGRESS = 0
) (
  input  logic         core_clock,
  input  logic         core_reset_n,
  input  logic [255:0] eg_data,
  input  logic [15:0]  eg_frame,
  input  logic         eg_valid,
  output logic         eg_ready,
  output logic         eg_np_stall
);

  import pbuf_pkg::*;
  import pbuf_model_pkg::*;

  bit [255:0] beats_data[$];
  bit [15:0] beats_frame[$];
  realtime sop_time;
  bit waiting;
  bit [255:0] waiting_data;
  bit [15:0] waiting_frame;
  bit sop_counted;
  int core_reset_edges;
  int cycles_out_of_reset;
  bit reset_acted;
  bit stall_seen;
  longint beats_moved;
  longint cycle;

  initial begin
    eg_ready = 1'b0;
    eg_np_stall = 1'b0;
  end

  // Handshake decided in mid-cycle: valid of this cycle and the ready driven now meet at the next edge
  always @(negedge core_clock) begin
    bit ready;
    bit [2:0] fmt;
    bit [4:0] tlp_type;
    cycle++;
    if (bench_model != null) begin
      bench_model.now = $realtime;
      if (!core_reset_n) begin
        core_reset_edges++;
        cycles_out_of_reset = 0;
      end else begin
        core_reset_edges = 0;
        cycles_out_of_reset++;
      end

      // A core reset cuts the TLP under way; outputs are low from the third edge after the pin falls
      if (core_reset_edges > 4) begin
        reset_acted = 1'b1;
        if (eg_valid !== 1'b0)
          bench_model.error($sformatf("egress %0d valid is %b during core reset", EGRESS, eg_valid));
        beats_data.delete();
        beats_frame.delete();
        waiting = 1'b0;
        sop_counted = 1'b0;
      end

      if (cycles_out_of_reset > 8 && $isunknown(eg_valid))
        bench_model.error($sformatf("egress %0d valid is unknown", EGRESS));

      // Ready and np_stall for the coming edge
      if (bench_model.ready_percent[EGRESS] >= 100)
        ready = 1'b1;
      else if (bench_model.ready_percent[EGRESS] <= 0)
        ready = 1'b0;
      else
        ready = bench_model.random.chance(bench_model.ready_percent[EGRESS]);
      eg_ready = ready;
      if (bench_model.np_stall[EGRESS] && !eg_np_stall)
        bench_model.np_started_in_stall[EGRESS] = 0;
      stall_seen = eg_np_stall;
      eg_np_stall = bench_model.np_stall[EGRESS];

      // Outputs are judged once the first core reset has acted
      if (eg_valid === 1'b1 && core_reset_edges <= 4 && reset_acted) begin
        if ($isunknown(eg_frame))
          bench_model.error($sformatf("egress %0d frame %b has unknown bits", EGRESS, eg_frame));
        if (waiting && (eg_data !== waiting_data || eg_frame !== waiting_frame))
          bench_model.error($sformatf("egress %0d beat changed while waiting for ready", EGRESS));

        // Non-posted TLPs that start while np_stall is high
        if (eg_frame[EF_SOP] === 1'b1 && !sop_counted) begin
          sop_counted = 1'b1;
          sop_time = $realtime;
          bench_model.egress_sop(eg_data[31:0]);
          fmt = eg_data[31:29];
          tlp_type = eg_data[28:24];
          if (credit_class(fmt, tlp_type) == 2'(CLASS_NONPOSTED) && stall_seen) begin
            bench_model.np_started_in_stall[EGRESS]++;
            if (bench_model.np_started_in_stall[EGRESS] > 2)
              bench_model.error($sformatf("egress %0d started non-posted TLP number %0d after np_stall rose",
                                         EGRESS, bench_model.np_started_in_stall[EGRESS]));
          end
        end

        if (ready) begin
          waiting = 1'b0;
          sop_counted = 1'b0;
          beats_moved++;
          if (eg_frame[EF_SOP] === 1'b1 && beats_data.size() != 0) begin
            bench_model.error($sformatf("egress %0d: sop inside a TLP after %0d beats", EGRESS, beats_data.size()));
            beats_data.delete();
            beats_frame.delete();
          end
          if (beats_data.size() == 0) begin
            if (eg_frame[EF_SOP] !== 1'b1)
              bench_model.error($sformatf("egress %0d: beat without sop outside a TLP", EGRESS));
          end
          beats_data.push_back(eg_data);
          beats_frame.push_back(eg_frame);
          if (eg_frame[EF_EOP] === 1'b1) begin
            bench_model.check_egress(EGRESS, beats_data, beats_frame, sop_time, $realtime);
            beats_data.delete();
            beats_frame.delete();
          end else if (beats_data.size() > 200) begin
            bench_model.error($sformatf("egress %0d: TLP without eop", EGRESS));
            beats_data.delete();
            beats_frame.delete();
          end
        end else begin
          waiting = 1'b1;
          waiting_data = eg_data;
          waiting_frame = eg_frame;
        end
      end else begin
        if (waiting && core_reset_edges == 0)
          bench_model.error($sformatf("egress %0d valid fell before the beat moved", EGRESS));
        waiting = 1'b0;
      end
    end
  end

endmodule
