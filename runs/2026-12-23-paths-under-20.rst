Paths under 20 ps of setup at SS
================================

Release 1.0's top passed setup at SS with less than 20 ps on five groups
of paths. This record gives each group's worst setup slack at SS in
``func``, as sign-off's slack check read it, from release 1.0 to the 1.1
layouts, and the cause that each change removed.

The 1.0 column is the rebuilt T21 (the figures of top S12). T22 has the
flow's own timing (run record "Router and sign-off timing") on the 1.0
lane, T23 adds the lane's hold budget (run record "Hold budget of the
lane's chaining inputs"), and T24 the aligned lane clocks, which is the
1.1 frozen top. E4 is the ECO of T24 and its lane. Every figure is the
slack check of a sign-off run alone (``--only slack``) on that layout.

.. list-table:: Worst setup at SS, ``func`` (ps)
   :header-rows: 1

   * - Paths
     - 1.0
     - T22
     - T23
     - T24
     - E4
   * - ``chn_ld_ready`` into the lanes
     - +0.6 (``u_lane7``)
     - +11.5 (``u_lane7``)
     - -1.9 (``u_lane3``)
     - +21.2 (``u_lane0``)
     - +17.8 (``u_lane0``)
   * - ``chn_ld_ready`` into ``u_lane7``
     - +0.6
     - +11.5
     - +26.2
     - +27.7
     - +27.5
   * - ``u_read_path.replay_offset`` from ``input_tag``
     - +6.8
     - +35.6
     - +33.8
     - +35.2
     - +32.3
   * - ``u_range_table.backlog``
     - +11.7
     - +30.0
     - +40.3
     - +45.7
     - +39.1
   * - ``mem_rd_rsp_data`` inputs
     - +12.9
     - +27.6
     - +273.6
     - +231.2
     - +230.3
   * - ``chn_st_stream`` into ``u_lane0``
     - +13.6
     - +39.4
     - +40.6
     - +38.6
     - +33.1
   * - ``wk_ld_rel*`` into the lanes
     - +51.1
     - +51.3
     - +49.9
     - +21.8
     - +14.3
   * - Whole top
     - +0.6
     - +11.5
     - -1.9
     - +21.2
     - +14.3

Causes and fixes:

- The register paths (``replay_offset``, ``backlog``) and the memory
  inputs were short because the repair stage read them 23 to 44 ps better
  than sign-off and stopped there. Read as sign-off reads them, the repair
  aimed at 20 ps reaches them: it swapped 389 cells to SLVT on the paths
  to 57 endpoints and resized others. The memory inputs also lost the
  longest chains of hold buffers (11 to 14 on some bits in 1.0, at most 8
  in T24), which the route stage had put in on the constraints' earlier
  reference.
- The chaining inputs lost a hold buffer or more in front of the lane's
  whole fanout: the lane now asks 20 ps less hold on them and pads its
  short branches itself. No hold buffer is left in front of
  ``chn_ld_ready`` or ``chn_st_stream`` in T23 and T24.
- On T23 the chaining inputs' setup followed the lanes' clock arrival, so
  the early lanes were then the worst. T24 brings each lane's clock pin to
  within 4 ps of the latest lane at the clock tree stage.
- The wakeup's release into ``u_lane0`` is now the top's second thinnest
  path (+21.8 ps in T24, +14.3 ps in the ECO, where it is the worst).
  ``u_lane0`` kept the earliest clock, since its first delay buffer took it
  further past the latest lane than it had been before, and was taken out.

No RTL was changed.

Not checked here: the ``shift`` mode's and the other corners' paths, which
all have more than 200 ps of setup.
