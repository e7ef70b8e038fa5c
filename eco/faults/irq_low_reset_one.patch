deliberate test bug: IRQ_LOW resets to 1

--- a/eco/irq_low.patch
+++ b/eco/irq_low.patch
@@ -21,6 +21,15 @@
    logic [2:0]  mu_ffe_reg;
    logic [2:0]  mu_dfe_reg;
    logic [11:0] amp_reg;
+@@ -137,7 +137,7 @@
+   // free-running clock with the fields of fewer than eight bits.
+   always_ff @(posedge clk or negedge rst_n) begin
+     if (!rst_n) begin
+-      ctrl_reg            <= '0;
++      ctrl_reg            <= 11'(1 << CTRL_IRQ_LOW);
+       mu_ffe_reg          <= MU_RESET[2:0];
+       mu_dfe_reg          <= MU_RESET[6:4];
+       rls_lambda_reg      <= RLS_RESET[2:0];
 @@ -148,7 +148,7 @@
      end else begin
        if (write) begin
