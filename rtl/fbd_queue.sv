module fbd_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  gate_open,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_data,
  output logic                  nonempty,
  output logic [COUNT_BITS-1:0] count
);

  logic [DEPTH-1:0]             write_select;
  logic [DEPTH-1:0]             read_select;
  logic [COUNT_BITS-1:0]        count_next;
  logic [DEPTH-1:0][WIDTH-1:0]  entries;

  // pointers and fill level
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      count <= '0;
      nonempty <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count_next;
      nonempty <= count_next != '0;
    end
  end

  // entries behind their own gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] data;

    fbd_clock_gate u_gate (
      .clk(clk),
      .enable((push & write_select[i]) | gate_open),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= push_data;
      end
    end

    assign entries[i] = data;
  end

  // head select
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entries[i] & {WIDTH{read_select[i]}});
    end
  end

endmodule
