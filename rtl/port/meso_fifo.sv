module meso_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 256
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_running,
  output logic             write_seen_reader,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             read_lap_error,
  output logic             read_running,
  output logic             read_seen_writer
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);

  // the reader starts one entry behind the writer's first entry from depth 4 up,
  // which reads each entry two to three cycles after its write instead of one to two
  localparam logic [POINTER_WIDTH-1:0] START_ENTRY = (DEPTH == 3) ? '0 : LAST_ENTRY;
  localparam logic START_LAP = (DEPTH != 3);

  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_lap;

  // write side
  logic                     writer_run;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic                     write_lap;
  logic [2:0]               writer_count;
  logic                     reader_run;
  logic                     reader_seen_run;
  logic                     writer_change;

  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_reader_status_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .d(reader_run),
    .q(reader_seen_run)
  );

  assign writer_change = (writer_count == 3'd7) && !reader_seen_run;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      writer_run <= 1'b0;
      writer_count <= '0;
      write_pointer <= '0;
      write_lap <= 1'b0;
    end else if (writer_change) begin
      writer_run <= !writer_run;
      writer_count <= '0;
      write_pointer <= '0;
      write_lap <= 1'b0;
    end else begin
      if (writer_count != 3'd7) begin
        writer_count <= writer_count + 3'd1;
      end
      if (writer_run) begin
        if (write_pointer == LAST_ENTRY) begin
          write_pointer <= '0;
          write_lap <= !write_lap;
        end else begin
          write_pointer <= write_pointer + 1'b1;
        end
      end
    end
  end

  // storage
  always_ff @(posedge write_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!write_rst_n || !writer_run) begin
        entry_valid[i] <= 1'b0;
      end else if (write_pointer == POINTER_WIDTH'(i)) begin
        entry_valid[i] <= write_valid;
      end
    end
  end

  // kit flops have no enable, so each entry takes its write through a clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored_data;
    logic             stored_lap;

    clock_gate u_entry_gate (
      .clk(write_clk),
      .enable(writer_run && write_pointer == POINTER_WIDTH'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= write_data;
      stored_lap <= write_lap;
    end

    assign entry_data[i] = stored_data;
    assign entry_lap[i] = stored_lap;
  end

  assign write_running = writer_run && reader_seen_run;
  assign write_seen_reader = reader_seen_run;

  // read side, with a one-hot pointer that drives the entry select directly
  localparam logic [DEPTH-1:0] START_SELECT = DEPTH'(1) << START_ENTRY;

  logic             writer_seen_run;
  logic             reader_armed;
  logic             reading;
  logic [DEPTH-1:0] read_select;
  logic             read_lap;
  logic             selected_valid;
  logic             selected_lap;
  logic [WIDTH-1:0] selected_data;

  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_writer_status_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .d(writer_run),
    .q(writer_seen_run)
  );

  assign reading = reader_armed && writer_seen_run;

  always_comb begin
    selected_valid = 1'b0;
    selected_lap = 1'b0;
    selected_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      selected_valid = selected_valid | (read_select[i] & entry_valid[i]);
      selected_lap = selected_lap | (read_select[i] & entry_lap[i]);
      selected_data = selected_data | ({WIDTH{read_select[i]}} & entry_data[i]);
    end
  end

  // a reader out of reset waits for the writer to stop, so that it only starts
  // on a run edge it has seen itself
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      reader_armed <= 1'b0;
      reader_run <= 1'b0;
      read_select <= START_SELECT;
      read_lap <= START_LAP;
    end else begin
      if (!writer_seen_run) begin
        reader_armed <= 1'b1;
      end
      reader_run <= reading;
      if (!reading) begin
        read_select <= START_SELECT;
        read_lap <= START_LAP;
      end else begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        if (read_select[DEPTH-1]) begin
          read_lap <= !read_lap;
        end
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
      read_lap_error <= 1'b0;
    end else begin
      read_valid <= reading && selected_valid;
      read_lap_error <= reading && selected_valid && (selected_lap != read_lap);
    end
  end

  always_ff @(posedge read_clk) begin
    read_data <= selected_data;
  end

  assign read_running = reader_run;
  assign read_seen_writer = writer_seen_run;

endmodule
