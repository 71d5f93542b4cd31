// AHB-Lite test master and bus model

module ahb_test_master (
  input  logic        hclk,
  input  logic        bus_reset_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  output logic        data_phase_flag
);

  localparam int SIZE = 256;

  logic        x_sel [SIZE];
  logic [1:0]  x_trans [SIZE];
  logic        x_write [SIZE];
  logic [11:0] x_addr [SIZE];
  logic [2:0]  x_size [SIZE];
  logic [31:0] x_wdata [SIZE];
  logic        x_flag [SIZE];

  logic [31:0] r_data [SIZE];
  logic        r_resp [SIZE];
  integer      r_waits [SIZE];
  logic        r_wait_resp [SIZE];

  integer count;
  integer address_index;
  integer data_index;
  logic   data_active;
  logic   running;
  logic   slave_data_phase;

  initial begin
    count = 0;
    running = 1'b0;
    data_active = 1'b0;
    data_index = 0;
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'd0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'd0;
  end

  // Model the interconnect data-phase select
  // Another slave (always ready) answers whenever the register file is not in its data phase.
  always_ff @(posedge hclk or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      slave_data_phase <= 1'b0;
    end else if (hready) begin
      slave_data_phase <= hsel;
    end
  end

  assign hready = slave_data_phase ? hreadyout : 1'b1;
  assign data_phase_flag = running && data_active && x_flag[data_index];

  task automatic clear();
    count = 0;
  endtask

  task automatic add(input logic sel, input logic [1:0] trans, input logic write, input logic [11:0] addr,
                     input logic [2:0] size, input logic [31:0] wdata, input logic flag);
    x_sel[count] = sel;
    x_trans[count] = trans;
    x_write[count] = write;
    x_addr[count] = addr;
    x_size[count] = size;
    x_wdata[count] = wdata;
    x_flag[count] = flag;
    r_waits[count] = 0;
    r_wait_resp[count] = 1'b1;
    count = count + 1;
  endtask

  task automatic drive_address();
    if (address_index < count) begin
      hsel = x_sel[address_index];
      htrans = x_trans[address_index];
      hwrite = x_write[address_index];
      haddr = x_addr[address_index];
      hsize = x_size[address_index];
    end else begin
      hsel = 1'b0;
      htrans = 2'd0;
      hwrite = 1'b0;
      haddr = 12'd0;
      hsize = 3'd2;
    end
  endtask

  // Run the queued transfers, pipelined
  // Call just after a rising edge of hclk.
  task automatic run();
    address_index = 0;
    data_active = 1'b0;
    running = 1'b1;
    drive_address();
    while (address_index < count || data_active) begin
      @(posedge hclk);
      if (hready) begin
        if (data_active) begin
          r_data[data_index] = hrdata;
          r_resp[data_index] = hresp;
        end
        data_active = address_index < count;
        data_index = address_index;
        if (address_index < count) begin
          address_index = address_index + 1;
        end
        #1;
        drive_address();
        hwdata = data_active ? x_wdata[data_index] : 32'd0;
      end else begin
        if (data_active) begin
          r_waits[data_index] = r_waits[data_index] + 1;
          r_wait_resp[data_index] = r_wait_resp[data_index] & hresp;
        end
        #1;
      end
    end
    running = 1'b0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    clear();
    add(1'b1, 2'b10, 1'b1, addr, 3'd2, data, 1'b0);
    run();
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    clear();
    add(1'b1, 2'b10, 1'b0, addr, 3'd2, 32'd0, 1'b0);
    run();
    data = r_data[0];
  endtask

endmodule
