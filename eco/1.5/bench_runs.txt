# Bench runs that release 1.5 adds to release 1.3's, one run's plusargs a line
# The domain reset interrupt: each fast reset alone, both together and overlapping, at the minimum length and held
# long with the handler's sequence, in traffic; first accesses, clears, IRQ_ENABLE[4], REVISION and rst_apb_n
+test=domain_reset_irq
# Fast reset pins released around rst_apb_n's release, each outcome from the clocks' edges
+test=domain_reset_edges
