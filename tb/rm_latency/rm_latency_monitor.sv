`timescale 1ns/1ps

module rm_latency_monitor #(
  parameter int LIMIT = 8
) (
  input logic clk,
  input logic engine_run,
  input logic pick_step,
  input logic pick_clear,
  input logic pick_valid,
  input logic [2:0] pick_port,
  input logic [9:0] pick_conn,
  input logic push,
  input logic [65:0] push_data
);

  localparam logic [1:0] KIND_BACKWARD = 2'd2;

  typedef struct {
    int connection;
    int port;
    longint edge_number;
  } pick_t;

  string run_name = "workload";
  bit carries_backward;
  longint edges = 0;
  bit step_pending = 0;
  longint step_edge = 0;
  pick_t picks[$];
  int measured = 0;
  int worst = -1;
  real worst_time = 0;

  initial begin
    void'($value$plusargs("test=%s", run_name));
    carries_backward = run_name inside {"bist", "drops", "rm_rewrite"};
  end

  // Every read below takes the value from before the edge, so a decision that the scheduler registers on edge n is
  // read back on edge n + 1, and a word written into the FIFO on edge m shows as push on edge m itself.
  always @(posedge clk) begin
    edges++;

    // picks
    if (step_pending && pick_valid) begin
      picks.push_back('{connection: int'(pick_conn), port: int'(pick_port), edge_number: step_edge});
    end
    step_pending = pick_step && !pick_clear;
    step_edge = edges;

    // departure words written on this edge
    if (push && push_data[15]) begin
      int connection;
      int index;
      connection = int'(push_data[41:32]);
      index = -1;
      foreach (picks[i]) begin
        if (index < 0 && picks[i].connection == connection) begin
          index = i;
        end
      end
      if (push_data[65:64] == KIND_BACKWARD) begin
        if (index < 0) begin
          $error("rm_latency: backward RM cell of connection %0d entered the departure FIFO with no pick of it", connection);
        end else begin
          int cycles;
          cycles = int'(edges - picks[index].edge_number);
          measured++;
          if (cycles > worst) begin
            worst = cycles;
            worst_time = $realtime;
          end
          if (cycles > LIMIT) begin
            $error("rm_latency: backward RM cell of connection %0d on port %0d entered the departure FIFO %0d core cycles after its pick, limit %0d",
                   connection, picks[index].port, cycles, LIMIT);
          end
        end
      end
      if (index >= 0) begin
        picks.delete(index);
      end
    end

    // a pick dies when the engine leaves its run state
    if (!engine_run) begin
      picks.delete();
    end
  end

  final begin
    if (measured > 0) begin
      $display("rm_latency: run %s, %0d backward RM cells, worst pick to push %0d core cycles at %0.1f ns, limit %0d", run_name,
               measured, worst, worst_time, LIMIT);
    end else begin
      $display("rm_latency: run %s, no backward RM cell departed", run_name);
    end
    if (carries_backward && measured == 0) begin
      $error("rm_latency: run %s sends backward RM cells, but none was measured", run_name);
    end
  end

endmodule

bind nelson_qm_tb rm_latency_monitor u_rm_latency (
  .clk(dut.u_core.u_engine.clk),
  .engine_run(dut.u_core.u_engine.run),
  .pick_step(dut.u_core.u_engine.u_scheduler.pick_step),
  .pick_clear(dut.u_core.u_engine.u_scheduler.clear),
  .pick_valid(dut.u_core.u_engine.u_scheduler.pick_valid),
  .pick_port(dut.u_core.u_engine.u_scheduler.pick_port),
  .pick_conn(dut.u_core.u_engine.u_scheduler.pick_conn),
  .push(dut.u_core.u_dep_fifo.wr_accept),
  .push_data(dut.u_core.u_dep_fifo.wr_data)
);
