deliberate test bug: IRQ_LOW is left out of the irq register's next state

--- a/eco/irq_low.patch
+++ b/eco/irq_low.patch
@@ -53,7 +53,7 @@
      end else begin
        irq_status <= (irq_status & ~irq_clear) | irq_events;
 -      irq        <= |(irq_status & irq_en_reg);
-+      irq        <= (|(irq_status & irq_en_reg)) ^ irq_low;
++      irq        <= |(irq_status & irq_en_reg);
      end
    end
  
