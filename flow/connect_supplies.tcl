# cells that repair adds have no supply connections until the rules are applied again
global_connect
