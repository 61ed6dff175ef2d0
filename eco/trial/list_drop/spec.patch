--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -191,7 +191,8 @@
 3     ``list_iset``      a sweep was refused for the lists' i-set rule
 4     ``load_target``    a burst had an unknown target
 5     ``load_overrun``   a burst ran past the last record of its set
-6     ``predict_sat``    a predicted displacement saturated
+6     ``predict_sat``    a predicted displacement saturated, or a
+                         neighbor list's overflow flag was set
 ===== ================== ================================================
 
 A refused sweep does not count in SWEEPS and sends no readback. A sweep
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -225,7 +225,9 @@
 64-bit word, first entry in bits 15:0. A hit appends the j-particle's list
 index while the particle has fewer than 128 entries. Later hits are counted
 but not stored, and the count word's list-overflow flag is set once the hit
-count passes 128. The entries of a slot appear in j order. Unused entries of
+count passes 128. The hit that sets the flag also raises the ``predict_sat``
+error event, one cycle later, so that the host sees a full list in ERROR
+bit 6 without reading the count words. The entries of a slot appear in j order. Unused entries of
 the slot's last word read as ``0xFFFF``.
 
 The lists hold one i-set at a time: the i-set of the last sweep that cleared.
@@ -577,6 +579,7 @@
 ``jset_busy``      1     u_pred to u_ctrl             high from the start until the sweep's last
                                                       j-record has been read
 ``predict_sat``    1     u_pred to u_ctrl             event: a predicted displacement saturated
+``list_drop``      1     u_nbr to u_ctrl              event: a list's overflow flag was set
 ``sweep_end``      1     u_acc to u_ctrl              the last pair's sums have been written
 ``readback_end``   1     u_acc to u_ctrl              the list packet's last word has moved
 ================== ===== ============================ ==========================================
