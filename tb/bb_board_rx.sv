// Board link receiver

module bb_board_rx #(
  parameter int PORT = 0
) (
  input logic tx_fclk,
  input logic [7:0] tx_d,
  input logic tx_frame
);

  import bb_bench_pkg::*;
  import bb_model_pkg::*;

  // Sample half a core period after each edge, in the middle of the bit
  initial begin
    int epoch;
    int beat_index;
    logic [127:0] packet;
    logic [1:0] frame;
    logic [15:0] data;
    real t_edge;
    real t_previous;
    real t_start;
    real t_previous_start;
    epoch = -1;
    beat_index = 0;
    t_previous = -1.0;
    t_previous_start = -1.0;
    t_start = 0.0;
    forever begin
      @(posedge tx_fclk);
      t_edge = now_ns();
      if (epoch != reset_epoch || !core_running) begin
        epoch = reset_epoch;
        beat_index = 0;
        t_previous = -1.0;
        t_previous_start = -1.0;
      end
      if (!core_running) begin
        continue;
      end
      if (t_previous >= 0.0 && (t_edge - t_previous > 2.0 * core_period_ns + 0.002 ||
                                t_edge - t_previous < 2.0 * core_period_ns - 0.002)) begin
        bench_error($sformatf("port %0d tx_fclk period is %0.3f ns", PORT, t_edge - t_previous));
      end
      #(core_period_ns / 2.0 * 1ns);
      data[7:0] = tx_d;
      frame[0] = tx_frame;
      @(negedge tx_fclk);
      if (now_ns() - t_edge > core_period_ns + 0.002 || now_ns() - t_edge < core_period_ns - 0.002) begin
        if (core_running && epoch == reset_epoch) begin
          bench_error($sformatf("port %0d tx_fclk high for %0.3f ns", PORT, now_ns() - t_edge));
        end
      end
      #(core_period_ns / 2.0 * 1ns);
      data[15:8] = tx_d;
      frame[1] = tx_frame;
      t_previous = t_edge;
      if (!core_running || epoch != reset_epoch) begin
        continue;
      end
      if ($isunknown({data, frame})) begin
        bench_error($sformatf("port %0d transmit beat is unknown: %h %b", PORT, data, frame));
      end

      // Beat 0 carries frame 11, the others 00, with no gap between packets
      if (frame != (beat_index == 0 ? 2'b11 : 2'b00)) begin
        bench_error($sformatf("port %0d transmit beat %0d has frame bits %b", PORT, beat_index, frame));
      end
      if (beat_index == 0) begin
        t_start = t_edge;
        if (t_previous_start >= 0.0 && (t_start - t_previous_start > 16.0 * core_period_ns + 0.002 ||
                                        t_start - t_previous_start < 16.0 * core_period_ns - 0.002)) begin
          bench_error($sformatf("port %0d transmit packets %0.3f ns apart", PORT, t_start - t_previous_start));
        end
        t_previous_start = t_start;
      end
      packet[16 * beat_index +: 16] = data;
      beat_index = (beat_index + 1) % 8;
      if (beat_index == 0) begin
        hub_model.tx_packet(PORT, packet, t_start);
      end
    end
  end

  // Lane bits change only with an edge of tx_fclk
  // A lane bit and the tx_fclk edge that frames it leave on the same core_clk
  // edge, and the constraints time both on that edge (a multicycle of 0 for
  // setup and -1 for hold). A lane change strictly between two edges fails.
  real t_lane_change = -1.0;
  initial begin
    forever begin
      @(tx_d or tx_frame);
      t_lane_change = now_ns();
    end
  end
  initial begin
    real t_previous_edge;
    t_previous_edge = -1.0;
    forever begin
      @(posedge tx_fclk or negedge tx_fclk);
      if (core_running && t_previous_edge >= 0.0 && t_lane_change > t_previous_edge + 0.0005 &&
          t_lane_change < now_ns() - 0.0005) begin
        bench_error($sformatf("port %0d lanes changed at %0.3f ns, between the tx_fclk edges at %0.3f and %0.3f ns",
                              PORT, t_lane_change, t_previous_edge, now_ns()));
      end
      t_previous_edge = now_ns();
    end
  end

endmodule
