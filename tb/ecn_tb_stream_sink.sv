`timescale 1ns / 1ps

module ecn_tb_stream_sink #(
    parameter int PORT = 0
) (
    input  logic        tick,
    input  logic        core_ready,     // ring_status[3]
    input  logic [31:0] tdata,
    input  logic [3:0]  tkeep,
    input  logic        tlast,
    input  logic        tuser,
    input  logic        tvalid,
    output logic        tready
);

  import ecn_ref_model::*;

  byte unsigned partial[$];
  bit held;
  logic [37:0] held_beat;

  initial begin
    tready = 1'b0;
    held = 1'b0;
    held_beat = '0;
  end

  function automatic int keep_bytes(logic [3:0] keep);
    case (keep)
      4'b0001: return 1;
      4'b0011: return 2;
      4'b0111: return 3;
      4'b1111: return 4;
      default: return 0;
    endcase
  endfunction

  function automatic bit ready_draw();
    if (tx_ready_period[PORT] != 0) return cycle % longint'(tx_ready_period[PORT]) == 0;
    return int'($urandom_range(99)) < tx_ready_percent[PORT];
  endfunction

  function automatic void loop_test_frame();
    ecn_frame frame;
    int other;
    other = 1 - PORT;
    if (!ring_loop || !link_state[PORT] || !link_state[other]) return;
    frame = new();
    frame.id = next_id;
    next_id++;
    frame.rx_port = other;
    frame.data = partial;
    rx_queue[other].push_front(frame);
  endfunction

  always @(posedge tick) begin
    if (core_in_reset) begin
      partial.delete();
      held = 1'b0;
      tx_in_frame[PORT] = 1'b0;
      tx_beats[PORT] = 0;
      tready = ready_draw();
    end else begin

      // AXI4-Stream: a beat that was not taken stays as it is
      if (held && !(tvalid && {tdata, tkeep, tlast, tuser} == held_beat)) begin
        fail($sformatf("tx%0d changed a beat that was not accepted", PORT));
      end

      if (tvalid && tlast && !held) tx_last_presented[PORT] = cycle;

      tready = ready_draw();
      if (tvalid && tready) begin
        held = 1'b0;
        if (!core_ready && !(tlast && tuser)) fail($sformatf("tx%0d sent a data beat before the core was ready", PORT));
        if (tlast && tuser) begin
          if (tkeep != 4'b0001 || tdata != '0) begin
            fail($sformatf("tx%0d abort beat has tkeep %b tdata %08h", PORT, tkeep, tdata));
          end
          model.aborted(PORT, partial);
          partial.delete();
        end else begin
          if (!tlast && tkeep != 4'b1111) fail($sformatf("tx%0d tkeep %b inside a frame", PORT, tkeep));
          if (tlast && keep_bytes(tkeep) == 0) fail($sformatf("tx%0d tkeep %b on a last beat", PORT, tkeep));
          for (int lane = 0; lane < (tlast ? keep_bytes(tkeep) : 4); lane++) partial.push_back(tdata[8*lane +: 8]);
          if (tlast) begin
            if (model.transmitted(PORT, partial)) loop_test_frame();
            partial.delete();
          end
        end
      end else begin
        held = tvalid;
        held_beat = {tdata, tkeep, tlast, tuser};
      end
      tx_in_frame[PORT] = partial.size() != 0;
      tx_beats[PORT] = partial.size() / 4;
    end
  end

endmodule
