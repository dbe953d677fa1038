top_route_margin25,route,,,,passed,71,,,slew margin 25% at global route; violations at the arm's mouth; not kept
