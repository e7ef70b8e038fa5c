--- a/rtl/fusilier_pkg.sv
+++ b/rtl/fusilier_pkg.sv
@@ -61,7 +61,8 @@
   localparam int CTRL_DD_ADAPT   = 6;
   localparam int CTRL_DP_RST     = 8;
   localparam int CTRL_CVT_RST    = 9;
-  localparam logic [23:0] CTRL_MASK = 24'h00037F;
+  localparam int CTRL_IRQ_LOW    = 10;
+  localparam logic [23:0] CTRL_MASK = 24'h00077F;
 
   // IRQ_STATUS FIELDS
   localparam int IRQ_BURST_DONE   = 0;
--- a/rtl/fusilier_regs.sv
+++ b/rtl/fusilier_regs.sv
@@ -110,7 +110,7 @@
   assign write = req_valid && req_write;
 
   // CONFIGURATION REGISTERS
-  logic [9:0]  ctrl_reg;
+  logic [10:0] ctrl_reg;
   logic [2:0]  mu_ffe_reg;
   logic [2:0]  mu_dfe_reg;
   logic [11:0] amp_reg;
@@ -148,7 +148,7 @@
     end else begin
       if (write) begin
         case (req_addr)
-          ADDR_CTRL:      ctrl_reg <= req_wdata[9:0] & CTRL_MASK[9:0];
+          ADDR_CTRL:      ctrl_reg <= req_wdata[10:0] & CTRL_MASK[10:0];
           ADDR_IRQ_EN:    irq_en_reg <= req_wdata[6:0];
           ADDR_MU: begin
             mu_ffe_reg <= req_wdata[2:0];
@@ -324,6 +324,9 @@
     end
   end
 
+  // The interrupt's polarity, from release 1.3
+  logic irq_low;
+
   assign rx_en           = ctrl_reg[CTRL_RX_EN];
   assign ffe_adapt       = ctrl_reg[CTRL_FFE_ADAPT];
   assign dfe_adapt       = ctrl_reg[CTRL_DFE_ADAPT];
@@ -333,6 +336,7 @@
   assign dd_adapt        = ctrl_reg[CTRL_DD_ADAPT];
   assign dp_rst          = ctrl_reg[CTRL_DP_RST];
   assign cvt_rst         = ctrl_reg[CTRL_CVT_RST];
+  assign irq_low         = ctrl_reg[CTRL_IRQ_LOW];
   assign mu_ffe          = mu_ffe_reg;
   assign mu_dfe          = mu_dfe_reg;
   assign amp             = amp_reg;
@@ -548,7 +552,7 @@
       irq        <= 1'b0;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_events;
-      irq        <= |(irq_status & irq_en_reg);
+      irq        <= (|(irq_status & irq_en_reg)) ^ irq_low;
     end
   end
 
@@ -760,7 +764,7 @@
   always_comb begin
     case (read_addr)
       ADDR_ID:          read_data = CHIP_ID;
-      ADDR_CTRL:        read_data = {14'd0, ctrl_reg};
+      ADDR_CTRL:        read_data = {13'd0, ctrl_reg};
       ADDR_STATUS:      read_data = {14'd0, mem_busy, snap_frozen, bist_busy, burst_state, released, lock};
       ADDR_IRQ_STATUS:  read_data = {17'd0, irq_status};
       ADDR_IRQ_EN:      read_data = {17'd0, irq_en_reg};
