# Layout settings with the top routing layer one too high
export MAX_ROUTING_LAYER = M8
