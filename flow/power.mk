# Power grid figures of the routed levels
