diff --git a/design.json b/design.json
index bdaa971..ca5d7eb 100644
--- a/design.json
+++ b/design.json
@@ -63,7 +63,8 @@
       "+test=reset_cfg",
       "+test=reset_min +verilator+rand+reset+2",
       "+test=registers",
-      "+test=random +seed=1"
+      "+test=random +seed=1",
+      "+test=zero"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/model/puc_model.py b/model/puc_model.py
index 993e548..309b55f 100644
--- a/model/puc_model.py
+++ b/model/puc_model.py
@@ -308,7 +308,9 @@ class PucModel:
             if area is None:
                 raise ValueError("area table not loaded")
             energy = corrected_energy(flit & 0xFFFF, area, self.density[group * RINGS + ring])
-            self.output.append(flit & ~0xFFFF | energy)
+            # a cluster corrected to zero is not sent, and its header still is
+            if energy:
+                self.output.append(flit & ~0xFFFF | energy)
         if mismatch:
             self.count("BUNCH_ID_MISMATCH")
         self.count("CORRECTED_EVENTS")
diff --git a/tb/README.rst b/tb/README.rst
index 9936fb2..ec91d01 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -9,6 +9,12 @@ register contents once the inputs have drained. No output of the block depends o
 cycle timing while the tables are left alone, so the bench can stall its sources
 freely and still compare flit by flit.
 
+From ECO 1 the block does not send a cluster flit whose corrected energy is zero, and
+``cout_valid`` stays low in its cycle. The model leaves such flits out of the output
+stream, so the bench expects exactly the flits that are sent. Every header is sent,
+including a header with bunch ID 0 and no flags, whose low 16 bits are also zero, and
+an event whose clusters all correct to zero gives its header alone.
+
 Organisation
 ------------
 
@@ -85,6 +91,9 @@ core clock (0.889 ns by default). The configuration clock runs at 5.0 ns and sta
    * - random
      - random traffic with stale and missing events, corrupted IDs, overflowing cluster events and random source stalls
      - 
+   * - zero
+     - clusters corrected to zero by an exact subtrahend, by the clamp and from zero energy, an event whose clusters are all zero, a zero cluster last in an event with the next header back to back, corrected energies of a single bit each, an overflowing event with every other cluster zero, headers with bunch ID 0 and no flags, and a core reset during the output of an event in which two clusters in three are zero
+     - R16
 
 Checks
 ------
@@ -142,8 +151,9 @@ repository:
        --Mdir build/bench/obj -o Vpuc_tb
    build/bench/obj/Vpuc_tb +test=workload
 
-Runs start from the project root, because the case files are read by relative
-paths. The bench also builds with ``iverilog -g2012``. Verilator's
+Runs start from the project root. The bench reads its cases from ``tests/cases`` in the
+tree that holds its own source, found from the path that the build gave for
+``tb/puc_tb.sv``, so a patched copy of the bench reads the cases of that copy. The bench also builds with ``iverilog -g2012``. Verilator's
 ``+verilator+rand+reset+2`` gives a random start state in RTL simulation.
 
 The case files are regenerated with ``python3 tests/cases/gen_cases.py``, or with
diff --git a/tb/puc_tb.sv b/tb/puc_tb.sv
index 1529692..ce9f77a 100644
--- a/tb/puc_tb.sv
+++ b/tb/puc_tb.sv
@@ -791,6 +791,25 @@ module puc_tb;
     finish_phase();
   endtask
 
+  task automatic run_zero();
+    load_setup();
+    wait_ready();
+    start_phase(0);
+    finish_phase();
+    core_reset(12);
+
+    // during the output of an event whose pipeline holds zero clusters
+    wait_ready();
+    start_phase(1);
+    wait_output(40);
+    interrupt_phase();
+    core_reset_end(12 - 3);
+
+    wait_ready();
+    start_phase(2);
+    finish_phase();
+  endtask
+
   // configuration resets during the transfers of a running phase
   task automatic run_reset_cfg();
     logic [31:0] known;
@@ -980,11 +999,31 @@ module puc_tb;
     finish_phase();
   endtask
 
+  // The cases are read from the tree that holds this file, two levels up, so that a
+  // patched copy of the bench reads its own cases and not those of the project root.
+  function automatic string case_root();
+    string path;
+    int cut;
+    path = `__FILE__;
+    cut = path.len();
+    for (int level = 0; level < 2; level++) begin
+      cut--;
+      while (cut >= 0 && path[cut] != "/") begin
+        cut--;
+      end
+      if (cut < 0) begin
+        return "";
+      end
+    end
+    return path.substr(0, cut);
+  endfunction
+
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "";
     end
-    run_dir = {"tests/cases/", test_name};
+    run_dir = {case_root(), "tests/cases/", test_name};
+    $display("cases %s", run_dir);
 
     if (test_name == "reset_min") begin
       power_on_reset(CORE_RESET_MIN, CFG_RESET_MIN);
@@ -1010,6 +1049,8 @@ module puc_tb;
       run_reset_cfg();
     end else if (test_name == "reset_min") begin
       run_reset_min();
+    end else if (test_name == "zero") begin
+      run_zero();
     end else begin
       stop($sformatf("unknown run '%s', give +test=NAME", test_name));
     end
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 37fd9c7..de11b17 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -50,3 +50,17 @@ value from 12 to 16.
 The check script of a phase reads every status counter, ``STATUS``, each density
 entry that the model knows, and the tables. It is empty for a phase that a core
 reset cuts short.
+
+Clusters corrected to zero
+--------------------------
+
+The model follows ECO 1 and leaves out every cluster flit whose corrected energy is
+zero, so ``cout.hex`` holds only the flits that the block sends and ``counts.hex`` gives
+their number. The counters count as before. In the ``zero`` run, ring 9 of every group
+holds 25 in all 16 bins and its reciprocal is 0x4000, which gives density 25 (6.25).
+Area code 40 is 256 (16.0), so a cluster of energy 100 on ring 9 with code 40 has a
+subtrahend of (256 x 25 + 32) / 64 = 100, rounded down, and is corrected to zero without
+the clamp. Energies of 99 and 101 beside it give zero by the clamp and 1. Its first phase
+holds an event whose clusters all correct to zero and an event with bunch ID 0 and no
+flags. The second phase is cut by a core reset, and the third starts again from an empty
+design with another event of bunch ID 0 whose clusters are all zero.
diff --git a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
index 8dcae63..584edb8 100644
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -592,8 +592,125 @@ def run_random():
     return run
 
 
+# ring 9 holds 25 in every bin and its reciprocal is one quarter, so its density is 25
+# (6.25), and area code 40 is 256 (16.0); energy 100 there is corrected to exactly zero
+ZERO_RING = 9
+ZERO_CODE = 40
+ZERO_ENERGY = 100
+
+
+def zero_ring_deposits():
+    return [deposit_flit(ZERO_RING, phi, 25) for phi in range(16)]
+
+
+def zero_cluster(rng, kind):
+    group = rng.randrange(GROUPS)
+    if kind == "exact":
+        return cluster_flit(group, ZERO_RING, ZERO_CODE, ZERO_ENERGY, rng.getrandbits(34))
+    if kind == "clamped":
+        return cluster_flit(group, ZERO_RING, ZERO_CODE, rng.randrange(ZERO_ENERGY),
+                            rng.getrandbits(34))
+    return cluster_flit(group, rng.randrange(RINGS), rng.randrange(64), 0, rng.getrandbits(34))
+
+
+def zero_clusters(rng, count):
+    return [zero_cluster(rng, rng.choice(("exact", "clamped", "empty"))) for _ in range(count)]
+
+
+def zero_deposits(rng, rings):
+    return [filled_event(rng, rings, 0, 3000) + zero_ring_deposits() for _ in range(GROUPS)]
+
+
+def zero_event(phase, ident, deposits, clusters, cluster_gap=0):
+    add_event(phase, [ident] * GROUPS, deposits, clusters, ident, cluster_gap=cluster_gap)
+
+
+def run_zero():
+    run = Run("zero", 111)
+    run.random_tables()
+    run.set_table(model.RECIPROCAL_BASE + ZERO_RING, 0x4000)
+    run.set_table(model.AREA_BASE + ZERO_CODE, 256)
+    rng = run.rng
+    rings = [2, 17, 26]
+
+    # phase 0: event 2 has bunch ID 0
+    phase = Phase()
+    ident = lambda event: bunch_id(4096 - 2 * model.EVENT_SPACING, event)
+
+    # event 0: a zero cluster first, the exact subtrahend beside its neighbours, a
+    # corrected energy of each single bit, and a zero cluster whose other fields are all ones
+    clusters = [zero_cluster(rng, "exact")]
+    clusters += random_clusters(rng, 10, rings=rings)
+    for energy in (ZERO_ENERGY - 1, ZERO_ENERGY, ZERO_ENERGY + 1):
+        clusters.append(cluster_flit(1, ZERO_RING, ZERO_CODE, energy, rng.getrandbits(34)))
+    for bit in range(16):
+        clusters.append(cluster_flit(bit % GROUPS, ZERO_RING, ZERO_CODE, ZERO_ENERGY + (1 << bit),
+                                     rng.getrandbits(34)))
+        clusters.append(zero_cluster(rng, "exact"))
+    clusters.append(cluster_flit(3, ZERO_RING, ZERO_CODE, ZERO_ENERGY, 0x3FFFFFFFF))
+    clusters += random_clusters(rng, 10, rings=rings)
+    zero_event(phase, ident(0), zero_deposits(rng, rings), clusters)
+
+    # event 1: every cluster corrects to zero, so its header goes alone, and the next
+    # cluster header follows the last one back to back
+    clusters = [zero_cluster(rng, kind) for kind in ("exact", "clamped", "empty") for _ in range(4)]
+    rng.shuffle(clusters)
+    zero_event(phase, ident(1), zero_deposits(rng, rings), clusters)
+
+    # event 2: bunch ID 0 and no flags, so the header's low 16 bits are zero too
+    clusters = zero_clusters(rng, 3) + random_clusters(rng, 6, rings=rings) + zero_clusters(rng, 3)
+    zero_event(phase, ident(2), zero_deposits(rng, rings), clusters)
+
+    # event 3: clusters sent, then a zero cluster last with the next header back to back
+    clusters = random_clusters(rng, 12, rings=rings) + [zero_cluster(rng, "exact")]
+    zero_event(phase, ident(3), zero_deposits(rng, rings), clusters)
+
+    # event 4: 300 clusters with every other one zero, so the overflow count still
+    # takes the 44 past the buffer
+    clusters = []
+    for index in range(300):
+        if index % 2:
+            clusters.append(zero_cluster(rng, rng.choice(("exact", "clamped", "empty"))))
+        else:
+            clusters += random_clusters(rng, 1, rings=rings)
+    zero_event(phase, ident(4), zero_deposits(rng, rings), clusters)
+
+    # event 5: one zero cluster only
+    zero_event(phase, ident(5), zero_deposits(rng, rings), [zero_cluster(rng, "exact")])
+    trailing_headers(phase, [ident(6)] * GROUPS, ident(6))
+    run.phases.append(phase)
+
+    # phase 1: the bench resets the core during the output of event 0, two clusters in
+    # three of which are zero, so the pipeline holds zero clusters at the reset
+    phase = Phase(interrupted=True)
+    for event in range(3):
+        clusters = []
+        for index in range(256):
+            if index % 3 == 2:
+                clusters += random_clusters(rng, 1, rings=rings)
+            else:
+                clusters.append(zero_cluster(rng, rng.choice(("exact", "clamped", "empty"))))
+        zero_event(phase, bunch_id(700, event), zero_deposits(rng, rings), clusters)
+    trailing_headers(phase, [bunch_id(700, 3)] * GROUPS, bunch_id(700, 3))
+    run.phases.append(phase)
+
+    # phase 2: after the reset, a zero cluster first, then bunch ID 0 with every
+    # cluster zero, so that event gives 0x8000000000000000 alone
+    phase = Phase()
+    ident = lambda event: bunch_id(4096 - model.EVENT_SPACING, event)
+    clusters = [zero_cluster(rng, "exact")] + random_clusters(rng, 20, rings=rings)
+    clusters += zero_clusters(rng, 5)
+    zero_event(phase, ident(0), zero_deposits(rng, rings), clusters)
+    zero_event(phase, ident(1), zero_deposits(rng, rings), zero_clusters(rng, 8))
+    zero_event(phase, ident(2), zero_deposits(rng, rings), random_clusters(rng, 20, rings=rings))
+    trailing_headers(phase, [ident(3)] * GROUPS, ident(3))
+    run.phases.append(phase)
+    return run
+
+
 RUNS = (run_single_bin, run_alternating, run_workload, run_directed, run_realign,
-        run_reset_core, run_reset_cfg, run_reset_min, run_registers, run_random)
+        run_reset_core, run_reset_cfg, run_reset_min, run_registers, run_random,
+        run_zero)
 
 
 # expected results
