diff -ruN a/model/fde_model.py b/model/fde_model.py
--- a/model/fde_model.py	2026-12-26 02:45:38.075534535 +0000
+++ b/model/fde_model.py	2026-12-26 02:45:38.076937214 +0000
@@ -328,6 +328,7 @@
                     tap_slots_to_free = []
 
                     # Sample enables
+                    valid_before = list(valid)
                     en = [bool((enable >> u) & 1) for u in range(USERS)]
                     for u in range(USERS):
                         if not en[u]:
@@ -348,6 +349,11 @@
                         valid[u] = en[u]
                         self.note(t, f"set {tap_set.index} takes over for user {u}, valid {int(valid[u])}")
 
+                    # Note a change of the valid bits, which sets IRQ_STATUS[2]
+                    if valid != valid_before:
+                        self.note(t, f"valid {''.join(str(int(v)) for v in valid_before)} to "
+                                     f"{''.join(str(int(v)) for v in valid)}, valid-change interrupt")
+
                     active = [en[u] and valid[u] for u in range(USERS)]
                     prev_ok = [active[u] and active_prev[u] and not block["restart"] for u in range(USERS)]
                     active_prev = active
