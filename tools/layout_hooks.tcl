# Options of laypnr's own, for the steps of flow/ that name a hook. The values are the flow's settings.
proc tool_options {step} {
  switch $step {
    clock_tree_synthesis {
      return [list -max_skew $::clock_skew_limit -max_sink_slew $::clock_slew_aim]
    }
    eco_repair_timing {
      return [list -few_cells]
    }
    default {
      return {}
    }
  }
}
