deliberate test bug: CTRL bit 10 reads 0 whatever IRQ_LOW holds

--- a/eco/irq_low.patch
+++ b/eco/irq_low.patch
@@ -62,7 +62,7 @@
      case (read_addr)
        ADDR_ID:          read_data = CHIP_ID;
 -      ADDR_CTRL:        read_data = {14'd0, ctrl_reg};
-+      ADDR_CTRL:        read_data = {13'd0, ctrl_reg};
++      ADDR_CTRL:        read_data = {14'd0, ctrl_reg[9:0]};
        ADDR_STATUS:      read_data = {14'd0, mem_busy, snap_frozen, bist_busy, burst_state, released, lock};
        ADDR_IRQ_STATUS:  read_data = {17'd0, irq_status};
        ADDR_IRQ_EN:      read_data = {17'd0, irq_en_reg};
