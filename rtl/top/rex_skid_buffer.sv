// Two-entry skid buffer with a registered ready.
// The two entries are used in turn: a write pointer names the entry that the next transfer fills and
// a read pointer the entry that the downstream side sees. Ready falls when both entries are full, so
// the upstream ready never depends on the downstream ready in the same cycle. Each entry's data
// register loads whenever that entry is free. Neither in_valid nor out_ready reaches a data enable:
// in_valid drives only the write side's occupancy flops and out_ready only the read side's, so at
// the ingress pins and at m_axis_tready each drives a handful of flops, not one enable a data bit.
module rex_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic [1:0]       entry_valid;
  logic [WIDTH-1:0] entry_data [2];
  logic             write_pointer;
  logic             read_pointer;
  logic             ready;
  logic             accept;
  logic             can_release;
  logic [1:0]       held_valid;
  logic [1:0]       released_valid;
  logic [1:0]       valid_if_ready;

  assign accept = in_valid & ready;
  assign can_release = entry_valid[read_pointer];

  // Next occupancy without a release, and with the read entry released. An accepted transfer always finds
  // its entry free (ready is low while both are full), and a released entry is always full, so the two
  // updates never meet on one entry in one cycle. out_ready arrives late from the pins, so it only picks
  // between the two at the end of each next-state path.
  always_comb begin
    held_valid = entry_valid;
    if (accept) begin
      held_valid[write_pointer] = 1'b1;
    end
    released_valid = held_valid;
    released_valid[read_pointer] = 1'b0;
  end

  assign valid_if_ready = can_release ? released_valid : held_valid;

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready <= 1'b0;
    end else begin
      entry_valid <= out_ready ? valid_if_ready : held_valid;
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      read_pointer <= out_ready ? read_pointer ^ can_release : read_pointer;
      ready <= out_ready ? !(&valid_if_ready) : !(&held_valid);
    end
  end

  // Data
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (!entry_valid[entry]) begin
        entry_data[entry] <= in_data;
      end
    end
  end

  assign in_ready = ready;
  assign out_valid = entry_valid[read_pointer];
  assign out_data = entry_data[read_pointer];

endmodule
