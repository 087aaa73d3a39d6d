# Hand-off timing figures

# Return the worst setup slack at SS and hold slack at FF (ps), and the count of unconstrained endpoints
proc handoff_figures {} {
  utl::redirectStringBegin
  check_setup -unconstrained_endpoints
  set report [utl::redirectStringEnd]
  set unconstrained 0
  regexp {There are (\d+) unconstrained endpoints} $report -> unconstrained
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
  return [dict create setup_ss [format %.2f $setup] hold_ff [format %.2f $hold] unconstrained $unconstrained]
}
