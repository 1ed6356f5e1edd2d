top_trial_m6: trial route of the top with the trunks on M6
=========================================================

The top was taken through detailed routing with the top flow of commit 968e698, all but the trunk aim that
this run led to, with the partition's views of part_fourth_route and 6 threads. It tried the changes
made after top_second_route before they went into a full run. The flow's own extraction of the routed database (``make clocks-top`` on ``5_2_drt``) is the
source of the figures below. No sign-off run was made on it.

The changes tried were the clock nets routed from M5 up, the partition grid's halo of 0.27 um at the top,
the reset pins' hold repaired in the flow, and a slew margin of 25 ps with wires of at most 120 um in
repair. Detailed routing ended with 0 violations and 0 antenna violations. Hold at FF after repair at global
route was +3.7 ps (-16.1 ps before repair), and the three reset synchronizers' first stages were repaired.
The M5 straps now reach the outer VDD rail of the band's last row, with vias at y = 10.26 um under every
strap (9 of them between x = 60 and 80 um, none before).

.. list-table:: Trunk arrival at the partition pins, SS, flow extraction
   :header-rows: 1

   * - Run
     - ``clk_core`` at the pins
     - spread
     - ``clk_ctrl`` minus ``clk_core``
   * - top_second_route (trunks on M4)
     - 360.5 to 388.9 ps
     - 28.3 ps
     - -13.9 to +3.8 ps
   * - top_trial_m6 (trunks on M6)
     - 309.1 to 319.9 ps
     - 10.8 ps
     - +16.6 to +26.1 ps (+7.1 to +15.3 ps at FF)

The trunks are about 60 ps faster and three times better balanced on M6. The control trunk, which the
placement estimate had put level with the core trunk, now arrives 17 to 26 ps after it, so the top's clock
stage aims the core trunk 20 ps behind the estimated control trunk (one more delay buffer at its root).

.. image:: top_trial_m6.png
   :alt: the top after placement in top_trial_m6
