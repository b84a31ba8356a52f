diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -12,7 +12,10 @@
 
 The twelve runs are ``workload``, ``throughput``, ``latency``, ``idle``, ``alignment``,
 ``config``, ``fullscale``, ``zones``, ``backpressure``, ``reset``, ``random1`` and
-``random2``. Three of them print a figure before the verdict:
+``random2``. With the per-occasion floor change two more runs, ``floor`` and ``hold``, replay
+the change's own cases, whose expected words come from the reference model with the change
+on. They pass only on the changed RTL; the twelve pass on both. Three runs print a figure
+before the verdict:
 
 ==============  =================================================================
 Run             Figure
