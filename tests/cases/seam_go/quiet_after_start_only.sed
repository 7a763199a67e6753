s/if ((state == START) | go)$/if (state == START)/
