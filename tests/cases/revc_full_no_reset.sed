# the full flags keep their state through a core reset and start empty
s/^      outgoing_full <= '0;$/      if ($isunknown(outgoing_full)) outgoing_full <= '0;/
