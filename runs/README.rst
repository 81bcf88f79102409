Runs
====

One row for each run that decided something, failed ones included, with a
short record of each beside this file. Where two figures are given, the
first is the slice's and the second the top's; from run 21 on, a third is
the six-slice derivative's. From run 28 on, the revised tops' setup, hold
and area equal their bases', and their records give them. From run 30 on,
rows marked 1 GHz give the 1 GHz slice's and top's figures. The ECO records
(:doc:`eco1_record`, :doc:`eco2_record`) and the worst paths of runs 28,
33 and 36 stand beside the run records. Setup and hold are the worst slacks in ps
(setup at SS, hold at FF), overflow is that of global routing, and area
is the standard-cell area without macros or slices. The commit is the one
whose files rebuild the run.

.. csv-table::
   :header: "No.", "Run", "Commit", "Stage", "Setup WNS", "TNS", "Hold WNS", "Overflow", "DRC", "Area (um2)"

   1, ":doc:`001_slice_first_place`", 86d0a9b, placement, +1.2, 0, n/a, 0, n/a, "2,419"
   2, ":doc:`002_top_first_place`", 86d0a9b, placement, +45.0, 0, +44.9, 0, n/a, 974
   3, ":doc:`003_slice_route_pins`", 67412b6, detail route, n/a, n/a, n/a, 0, 622, "2,664"
   4, ":doc:`004_slice_signoff`", 67412b6, sign-off, +31.6, 0, +12.3, 0, 0, "2,664"
   5, ":doc:`005_top_mutants`", 1d274bc, RTL, n/a, n/a, n/a, n/a, n/a, n/a
   6, ":doc:`006_slice_signoff_budgets`", ccc6052, sign-off, +25.6, 0, +10.4, 0, 0, "2,678"
   7, ":doc:`007_top_signoff_names`", 753f3f2, sign-off, +92.9, 0, +10.5, 0, 0, "1,478"
   8, ":doc:`008_top_signoff_drop`", ccc6052, sign-off, +104.9, 0, +12.9, 0, 0, "1,478"
   9, ":doc:`009_final_signoff`", 87fe579, sign-off, +25.6 / +104.9, 0, +10.4 / +12.9, 0, 0, "2,678 / 1,478"
   10, ":doc:`010_top_noise_cures`", c2f5962, global route, +96.4, 0, +11.8, 0, n/a, "1,151"
   11, ":doc:`011_top_supply_grid`", 872d2d9, "sign-off (ir, drc)", +100.9, 0, +11.5, 0, 0, "1,151"
   12, ":doc:`012_scrub_bound`", 441bb1a, RTL, n/a, n/a, n/a, n/a, n/a, n/a
   13, ":doc:`013_scan_en_shift`", 3980aa2, "sign-off (timing)", "+4,575 (scan_en)", 0, "+18.8 (scan_en)", 0, n/a, "2,678 / 1,147"
   14, ":doc:`014_clean_signoff_crossings`", b3c811e, sign-off, +25.6 / +63.8, 0, +10.4 / +10.5, 0, 0, "2,678 / 1,147"
   15, ":doc:`015_release_signoff`", f6b7e98, sign-off, +25.6 / +63.8, 0, +10.4 / +10.5, 0, 0, "2,678 / 1,147"
   16, ":doc:`016_release_bars`", a4f0963, release, +25.6 / +63.8, 0, +10.4 / +10.5, 0, 0, "2,678 / 1,147"
   17, ":doc:`017_crosstalk_bound`", 065e789, "check (crosstalk bound)", "+0.1 / +27.9 (bound)", 0, "+6.2 / +10.6 (bound)", 0, n/a, "2,678 / 1,147"
   18, ":doc:`018_crosstalk_fixes`", 2817f55, "check (crosstalk bound)", "+30.1 / +28.8 (bound)", 0, "+6.6 / +10.6 (bound)", 0, 0, "2,664 / 1,168"
   19, ":doc:`019_release_signoff`", 2817f55, sign-off, +54.2 / +65.1, 0, +10.1 / +10.7, 0, 0, "2,664 / 1,168"
   20, ":doc:`020_release_bars`", dcd8827, release, +54.2 / +65.1, 0, +10.1 / +10.7, 0, 0, "2,664 / 1,168"
   21, ":doc:`021_derivative_first_layout`", 6d4d2f9, "sign-off (no bench)", +90.0 (derivative), 0, +10.6 (derivative), 0, 0, "1,118"
   22, ":doc:`022_derivative_clock_tree`", 81040a1, "check (flat, bound)", "+52.0 (flat), +35.6 (bound)", 0, "+9.8 (flat), +6.1 (bound)", 0, n/a, "1,118"
   23, ":doc:`023_release_signoff`", 90bedaf, sign-off, +54.2 / +65.1 / +92.6, 0, +10.1 / +10.7 / +12.5, 0, 0, "2,664 / 1,168 / 1,118"
   24, ":doc:`024_release_bars`", 963f36b, release, +54.2 / +65.1 / +92.6, 0, +10.1 / +10.7 / +12.5, 0, 0, "2,664 / 1,168 / 1,118"
   25, ":doc:`025_spares_first_signoff`", 129347e, sign-off, n/a (slice PASS; tops FAIL on slew), n/a, n/a, 0, n/a, n/a
   26, ":doc:`026_eco1_first`", 4fe8df2, "ECO (logic, frozen)", +59.9 (revised top), 0, +13.1 (revised top), n/a, n/a, n/a
   27, ":doc:`027_spares_checks`", 05e8cf8, "sign-off (slice), checks", "+50.0 (slice), +21.8 (slice bound)", 0, "+9.8 (slice), +2.8 (slice bound)", 0, 0, "2,702 (slice)"
   28, ":doc:`028_release_signoff`", 261c5bb, sign-off, +53.6 / +97.6 / +82.3, 0, +10.6 / +11.2 / +12.1, 0, 0, "2,711 / 1,212 / 1,141"
   29, ":doc:`029_release_bars`", 658a2cb, "release (all five levels)", +53.6 / +97.6 / +82.3, 0, +10.6 / +11.2 / +12.1, 0, 0, "2,711 / 1,212 / 1,141"
   30, ":doc:`030_1ghz_first_layouts`", 31efa71, "route, checks (1 GHz)", "+52.4 / +17.6 (flow), +4.2 (top bound)", 0, "+9.7 / +13.8 (flow)", 0, 0, "2,656 / 1,203"
   31, ":doc:`031_1ghz_top_repair`", 204e609, "sign-off (1 GHz slice), checks", "+60.5 / +50.8 (flow), +43.8 (top bound)", 0, "+7.5 / +12.6 (flow)", 0, 0, "2,656 / 1,209"
   32, ":doc:`032_850mhz_rebuild`", 204e609, "layout (850 MHz, digests)", n/a, n/a, n/a, 0, n/a, "2,711 / 1,212 / 1,141"
   33, ":doc:`033_release_signoff`", a91aa6e, "sign-off (all seven), checks", "+60.5 / +68.9 (1 GHz), +53.6 / +97.6 / +82.3", 0, "+7.5 / +13.3 (1 GHz), +10.6 / +11.2 / +12.1", 0, 0, "2,656 / 1,209 (1 GHz)"
   34, ":doc:`034_release_bars`", a91aa6e, "release (1 GHz levels)", "+60.5 / +68.9 (1 GHz)", 0, "+7.5 / +13.3 (1 GHz)", 0, 0, "2,656 / 1,209 (1 GHz)"
   35, ":doc:`035_spare_flops_first_layouts`", c293cdf, "layout, ECO 2, checks (two tops)", "+36.1 / +80.0 / +48.5 (flow)", 0, "+10.1 / +12.5 / +14.6 (flow), +2.8 (1 GHz top bound)", 0, n/a, "2,707 / 1,239 / 1,134"
   36, ":doc:`036_release_signoff`", 6a5b62c, "sign-off (all eight), checks", "+50.2 / +75.8 / +69.2, +54.0 / +51.7 (1 GHz)", 0, "+9.7 / +10.7 / +14.2, +10.5 / +11.9 (1 GHz)", 0, 0, "2,707 / 1,230 / 1,137"
   37, ":doc:`037_release_bars`", 6a5b62c, "release (both slices, phuket_afq_eco2)", "+50.2 / +75.8, +54.0 (1 GHz slice)", 0, "+9.7 / +10.7, +10.5 (1 GHz slice)", 0, 0, "2,707 / 1,230"
   38, ":doc:`038_release_bars`", 6a5b62c, "release (the other five tops)", "+75.8 / +69.2, +51.7 (1 GHz top)", 0, "+10.7 / +14.2, +11.9 (1 GHz top)", 0, 0, "1,230 / 1,137"
   39, ":doc:`039_mended_rtl_first_layouts`", b876d41, "layout, benches, ECO 2, trial sign-off (slice)", "+45.3 / +66.6 / +75.9, +43.0 / +44.6 (1 GHz) (flow)", 0, "+10.2 / +10.5 / +12.8, +9.1 / +12.1 (1 GHz) (flow)", 0, n/a, "2,727 / 1,239 / 1,160"
   40, ":doc:`040_release_signoff`", "b876d41, 6084280", "sign-off (all eight), checks", "+59.1 / +77.6 / +96.2, +34.2 / +66.2 (1 GHz)", 0, "+10.0 / +10.7 / +12.3, +10.7 / +10.6 (1 GHz)", 0, 0, "2,727 / 1,239 / 1,160"
   41, ":doc:`041_release_signoff`", e0dce0d, "sign-off (all eight, one run), checks", "+59.1 / +77.6 / +96.2, +34.2 / +66.2 (1 GHz)", 0, "+10.0 / +10.7 / +12.3, +10.7 / +10.6 (1 GHz)", 0, 0, "2,727 / 1,239 / 1,160"
   42, ":doc:`042_release_bars`", e0dce0d, "release (all eight)", "+59.1 / +77.6 / +96.2, +34.2 / +66.2 (1 GHz)", 0, "+10.0 / +10.7 / +12.3, +10.7 / +10.6 (1 GHz)", 0, 0, "2,727 / 1,239 / 1,160"
